module data_tile (
  input  logic         clk,
  input  logic         tile_clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         scan_en,

  // port, one access a cycle
  input  logic         data_ce,
  input  logic         secded_ce,
  input  logic         bch_ce,
  input  logic         write_enable,
  input  logic [7:0]   row,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_secded,
  input  logic [59:0]  write_bch,

  // bist
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,

  // output registers, loaded at the edge after a read
  output logic [255:0] read_data,
  output logic [31:0]  read_secded,
  output logic [59:0]  read_bch,
  output logic [3:0]   fail_any,
  output logic [3:0]   fail_multi,
  output logic         active
);

  logic         data_clk;
  logic         secded_clk;
  logic         bch_clk;
  logic         data_port_ce;
  logic         secded_port_ce;
  logic         bch_port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [255:0] port_data;
  logic [31:0]  port_secded;
  logic [63:0]  port_bch;
  logic [255:0] data_rdata;
  logic [31:0]  secded_rdata;
  logic [63:0]  bch_rdata;

  logic         data_read_last;
  logic         secded_read_last;
  logic         bch_read_last;
  logic         bist_read;
  logic         bist_read_last;
  logic         bist_expect;

  // {at least two, at least one} of the bits set
  function automatic logic [1:0] count_errors(logic [86:0] differ);
    logic [127:0] any_bit;
    logic [127:0] many_bits;
    any_bit = 128'(differ);
    many_bits = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < 64; node++) begin
        many_bits[node] = many_bits[2 * node] | many_bits[2 * node + 1] | (any_bit[2 * node] & any_bit[2 * node + 1]);
        any_bit[node] = any_bit[2 * node] | any_bit[2 * node + 1];
      end
    end
    return {many_bits[0], any_bit[0]};
  endfunction

  // macro ports
  always_comb begin
    if (bist_active) begin
      data_port_ce = bist_ce;
      secded_port_ce = bist_ce;
      bch_port_ce = bist_ce;
      port_we = bist_we;
      port_addr = bist_addr;
      port_data = {256{bist_value}};
      port_secded = {32{bist_value}};
      port_bch = {64{bist_value}};
    end else begin
      data_port_ce = data_ce;
      secded_port_ce = secded_ce;
      bch_port_ce = bch_ce;
      port_we = write_enable;
      port_addr = row;
      port_data = write_data;
      port_secded = write_secded;
      port_bch = {4'd0, write_bch};
    end
  end

  // one gate for each macro, so that a clean read clocks only the data and SEC-DED macros. the gates
  // shut while scan_en is high, since the macros hold no scan state, and open in capture.
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     ((data_port_ce | bist_active | ~rst_n) & ~scan_en),
    .test_enable(test_enable & ~scan_en),
    .gated_clk  (data_clk)
  );

  clock_gate u_secded_gate (
    .clk        (clk),
    .enable     ((secded_port_ce | bist_active | ~rst_n) & ~scan_en),
    .test_enable(test_enable & ~scan_en),
    .gated_clk  (secded_clk)
  );

  clock_gate u_bch_gate (
    .clk        (clk),
    .enable     ((bch_port_ce | bist_active | ~rst_n) & ~scan_en),
    .test_enable(test_enable & ~scan_en),
    .gated_clk  (bch_clk)
  );

  // the chains drive the port registers in shift, so every enable is held off there
  sram_data u_sram_data (
    .clk  (data_clk),
    .ce   (data_port_ce & ~scan_en),
    .we   (port_we & ~scan_en),
    .addr (port_addr),
    .wdata(port_data),
    .rdata(data_rdata)
  );

  sram_secded u_sram_secded (
    .clk  (secded_clk),
    .ce   (secded_port_ce & ~scan_en),
    .we   (port_we & ~scan_en),
    .addr (port_addr),
    .wdata(port_secded),
    .rdata(secded_rdata)
  );

  sram_bch u_sram_bch (
    .clk  (bch_clk),
    .ce   (bch_port_ce & ~scan_en),
    .we   (port_we & ~scan_en),
    .addr (port_addr),
    .wdata(port_bch),
    .rdata(bch_rdata)
  );

  // reads of the last edge
  assign bist_read = bist_active & bist_ce & ~bist_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_read_last <= 1'b0;
      secded_read_last <= 1'b0;
      bch_read_last <= 1'b0;
      bist_read_last <= 1'b0;
    end else if (active | data_ce | bist_read) begin
      data_read_last <= ~bist_active & data_ce & ~write_enable;
      secded_read_last <= ~bist_active & secded_ce & ~write_enable;
      bch_read_last <= ~bist_active & bch_ce & ~write_enable;
      bist_read_last <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_read) begin
      bist_expect <= bist_value;
    end
  end

  assign active = data_read_last | bist_read_last;

  // output registers on the tile branch
  always_ff @(posedge tile_clk) begin
    if (data_read_last) begin
      read_data <= data_rdata;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (secded_read_last) begin
      read_secded <= secded_rdata;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (bch_read_last) begin
      read_bch <= bch_rdata[59:0];
    end
  end

  // bist compare per word
  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [86:0] differ;

    assign differ = {data_rdata[64 * word +: 64], secded_rdata[8 * word +: 8], bch_rdata[15 * word +: 15]} ^ {87{bist_expect}};

    always_ff @(posedge tile_clk) begin
      if (bist_read_last) begin
        {fail_multi[word], fail_any[word]} <= count_errors(differ);
      end
    end
  end

endmodule
