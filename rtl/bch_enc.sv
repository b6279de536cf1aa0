module bch_enc (
  input  logic [63:0] data,
  output logic [14:0] check
);

  // remainder of x^14 * d(x) mod g(x) in check[13:0], overall parity in check[14]
  localparam logic [14:0][63:0] ROWS = {
    64'he61b_2862_283a_5edf,
    64'h9516_bc53_3c27_71b0,
    64'h4a8b_5e29_9e13_b8d8,
    64'ha545_af14_cf09_dc6c,
    64'h52a2_d78a_6784_ee36,
    64'ha951_6bc5_33c2_771b,
    64'hc1be_09b1_a5c6_4a3d,
    64'h75c9_b88b_eec4_54ae,
    64'hbae4_dc45_f762_2a57,
    64'hc864_d271_c796_649b,
    64'h7124_d56b_dfec_43fd,
    64'had84_d6e6_d3d1_504e,
    64'hd6c2_6b73_69e8_a827,
    64'h7e77_89ea_88d3_25a3,
    64'h2a2d_78a6_784e_e361
  };

  for (genvar row = 0; row < 15; row++) begin : g_row
    assign check[row] = ^(data & ROWS[row]);
  end

endmodule
