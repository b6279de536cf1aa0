module secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao rows, check bit r covers the data bits set in ROWS[r]
  localparam logic [7:0][63:0] ROWS = {
    64'hf8ff_fff8_0000_0000,
    64'h7cfc_0007_fff0_0000,
    64'h3e83_e007_c00f_fc00,
    64'h1f42_1e04_3c0f_03f0,
    64'h8f21_11c2_2388_e38e,
    64'hc710_8931_1264_9a6d,
    64'he308_44a8_8952_555b,
    64'hf104_2258_44b1_2cb7
  };

  for (genvar row = 0; row < 8; row++) begin : g_row
    assign check[row] = ^(data & ROWS[row]);
  end

endmodule
