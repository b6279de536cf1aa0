module tag_ecc (
  input  logic [25:0] encode_data,
  output logic [5:0]  encode_check,
  input  logic [31:0] decode_entry,
  output logic [25:0] decode_data,
  output logic        decode_single,
  output logic        decode_double
);

  // hsiao rows over the 26 entry bits, every odd-weight column used once
  localparam logic [5:0][25:0] ROWS = {
    26'h3ef_fc00,
    26'h3df_03f0,
    26'h3b8_e38e,
    26'h374_9a6d,
    26'h2f2_555b,
    26'h1f1_2cb7
  };

  logic [25:0] stored_data;
  logic [5:0]  stored_check;
  logic [5:0]  syndrome;
  logic [25:0] data_flip;

  // encode
  for (genvar row = 0; row < 6; row++) begin : g_encode
    assign encode_check[row] = ^(encode_data & ROWS[row]);
  end

  // syndrome
  assign stored_data = decode_entry[25:0];
  assign stored_check = decode_entry[31:26];

  for (genvar row = 0; row < 6; row++) begin : g_syndrome
    assign syndrome[row] = stored_check[row] ^ (^(stored_data & ROWS[row]));
  end

  // data columns
  for (genvar column = 0; column < 26; column++) begin : g_data_column
    logic [5:0] pattern;
    for (genvar row = 0; row < 6; row++) begin : g_row
      assign pattern[row] = ROWS[row][column];
    end
    assign data_flip[column] = syndrome == pattern;
  end

  // every odd syndrome is a column, so parity alone tells a single error
  assign decode_data = stored_data ^ data_flip;
  assign decode_single = ^syndrome;
  assign decode_double = (|syndrome) & ~decode_single;

endmodule
