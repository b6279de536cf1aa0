module secded_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // same rows as secded_enc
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

  // syndromes that name one bit, so that an odd syndrome outside this set reports double_error
  function automatic logic [255:0] column_set();
    logic [7:0] pattern;
    column_set = '0;
    for (int column = 0; column < 64; column++) begin
      for (int row = 0; row < 8; row++) begin
        pattern[row] = ROWS[row][column];
      end
      column_set[pattern] = 1'b1;
    end
    for (int row = 0; row < 8; row++) begin
      column_set[1 << row] = 1'b1;
    end
  endfunction

  localparam logic [255:0] COLUMN_SET = column_set();

  logic [7:0]  syndrome;
  logic [63:0] data_flip;

  // syndrome
  for (genvar row = 0; row < 8; row++) begin : g_syndrome
    assign syndrome[row] = check[row] ^ (^(data & ROWS[row]));
  end

  // data columns
  for (genvar column = 0; column < 64; column++) begin : g_data_column
    logic [7:0] pattern;
    for (genvar row = 0; row < 8; row++) begin : g_row
      assign pattern[row] = ROWS[row][column];
    end
    assign data_flip[column] = syndrome == pattern;
  end

  // correction and status
  assign corrected = data ^ data_flip;
  assign single_error = COLUMN_SET[syndrome];
  assign double_error = (|syndrome) & ~single_error;

endmodule
