module sector_check
  import llc_pkg::*;
#(
  parameter int ID_BITS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // stage L
  input  logic                l_valid,
  input  logic [ID_BITS-1:0]  l_id,
  input  logic [1:0]          l_tile,
  input  logic [7:0]          l_row,
  input  logic                l_check,
  input  logic                l_bch,
  input  logic                l_partial,
  input  status_t             l_status,
  input  logic [29:0]         l_description,

  // output registers of the four tiles
  input  logic [3:0][255:0]   tile_data,
  input  logic [3:0][31:0]    tile_secded,
  input  logic [3:0][59:0]    tile_bch,

  // sectors for the bch unit
  output logic                push_valid,
  output logic [255:0]        push_data,
  output logic [59:0]         push_check,
  output logic [ID_BITS-1:0]  push_id,
  output logic [1:0]          push_tile,
  output logic [7:0]          push_row,
  output logic                push_partial,

  // stage C
  output logic                c_valid,
  output logic                c_checked,
  output logic                c_replay,
  output logic [ID_BITS-1:0]  c_id,
  output status_t             c_status,
  output logic                c_partial,
  output logic [1:0]          c_tile,
  output logic [7:0]          c_row,
  output logic [255:0]        c_data,
  output logic [255:0]        c_response
);

  logic [255:0] data;
  logic [31:0]  secded;
  logic [255:0] corrected;
  logic [3:0]   single_error;
  logic [3:0]   double_error;
  logic         c_load;
  logic         double_any;
  logic         stage_clk;
  logic         stage_enable;

  // tile select
  assign data = tile_data[l_tile];
  assign secded = tile_secded[l_tile];

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    secded_dec u_secded_dec (
      .data        (data[64 * word +: 64]),
      .check       (secded[8 * word +: 8]),
      .corrected   (corrected[64 * word +: 64]),
      .single_error(single_error[word]),
      .double_error(double_error[word])
    );
  end

  // weak lines and replays go to the bch unit
  assign push_valid = l_valid & l_bch;
  assign push_data = data;
  assign push_check = tile_bch[l_tile];
  assign push_id = l_id;
  assign push_tile = l_tile;
  assign push_row = l_row;
  assign push_partial = l_partial;

  // stage C. the registers load before the check is known, so that the late double
  // error reaches only the three flags.
  assign c_load = l_valid & ~l_bch;

  // stage gate, open while stage L or stage C holds a request
  assign stage_enable = ~rst_n | c_valid | c_replay | l_valid;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );
  assign double_any = l_check & (|double_error);

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_checked <= 1'b0;
      c_replay <= 1'b0;
    end else if (c_valid | c_replay | c_load) begin
      c_valid <= c_load & ~double_any;
      c_checked <= c_load & l_check & ~double_any;
      c_replay <= c_load & double_any;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (c_load) begin
      c_id <= l_id;
      c_partial <= l_partial & l_check;
      c_tile <= l_tile;
      c_row <= l_row;
      c_status <= status_t'(~l_check ? l_status : (|single_error) ? ST_CORRECTED : ST_OK);
      c_data <= l_check ? corrected : {226'd0, l_description};
    end
  end

  // a partial write answers with its status alone
  assign c_response = c_partial ? 256'd0 : c_data;

endmodule
