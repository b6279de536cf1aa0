module rmw_merge
  import llc_pkg::*;
#(
  parameter int ID_BITS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // corrected sectors
  input  logic               c_merge,
  input  logic [ID_BITS-1:0] c_id,
  input  logic [1:0]         c_tile,
  input  logic [7:0]         c_row,
  input  logic [255:0]       c_data,
  input  logic               b_merge,
  input  logic [ID_BITS-1:0] b_id,
  input  logic [1:0]         b_tile,
  input  logic [7:0]         b_row,
  input  logic [255:0]       b_data,

  // write data and mask from the slot
  output logic [ID_BITS-1:0] merge_id,
  input  logic [255:0]       merge_wdata,
  input  logic [31:0]        merge_mask,

  // full-sector write data
  input  logic [255:0]       direct_data,

  // stage M
  output logic               m_valid,
  output logic [1:0]         m_tile,
  output logic [7:0]         m_row,

  // write bus to the tiles
  output logic [255:0]       write_data,
  output logic [31:0]        write_secded,
  output logic [59:0]        write_bch
);

  logic [255:0] m_data;
  logic [255:0] old_data;
  logic [255:0] merged;
  logic         m_load;
  logic         m_write_next;
  logic         m_hold;
  logic         stage_clk;
  logic         stage_enable;

  // byte merge
  assign merge_id = c_merge ? c_id : b_id;
  assign old_data = c_merge ? c_data : b_data;

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte
    assign merged[8 * byte_index +: 8] = merge_mask[byte_index] ? merge_wdata[8 * byte_index +: 8] : old_data[8 * byte_index +: 8];
  end

  // stage M, where a sector from the bch unit can wait a cycle for its booked write-back
  assign m_load = c_merge | b_merge;

  // stage gate, open while stage M holds or takes a write
  assign stage_enable = ~rst_n | m_valid | m_hold | m_load;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  if (BCH_WRITE_HOLD != 0) begin : g_hold
    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        m_hold <= 1'b0;
      end else if (m_hold | b_merge) begin
        m_hold <= b_merge;
      end
    end

    assign m_write_next = c_merge | m_hold;
  end else begin : g_direct
    assign m_hold = 1'b0;
    assign m_write_next = m_load;
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else if (m_valid | m_write_next) begin
      m_valid <= m_write_next;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (m_load) begin
      m_tile <= c_merge ? c_tile : b_tile;
      m_row <= c_merge ? c_row : b_row;
      m_data <= merged;
    end
  end

  // a booked write-back never meets a full-sector write, so one encoder serves both.
  assign write_data = m_valid ? m_data : direct_data;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    secded_enc u_secded_enc (
      .data (write_data[64 * word +: 64]),
      .check(write_secded[8 * word +: 8])
    );

    bch_enc u_bch_enc (
      .data (write_data[64 * word +: 64]),
      .check(write_bch[15 * word +: 15])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(c_merge && b_merge));
      assert (!(m_hold && m_load));
    end
  end

endmodule
