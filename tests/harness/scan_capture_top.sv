module scan_capture_top #(
  parameter real HALF_PERIOD_NS = 5.0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic req_ready;
  logic rsp_valid;
  logic [255:0] rsp_data;
  logic [1:0] rsp_status;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  // resets held off and fixed request, response and ring inputs, the same in both runs
  llc_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(1'b1),
    .req_ready(req_ready),
    .req_addr(40'h5A_C3E1_9B27),
    .req_op(2'h1),
    .req_wdata({8{32'hC6A4_A793}}),
    .req_mask(32'hA5C3_0F96),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b1),
    .rsp_data(rsp_data),
    .rsp_status(rsp_status),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b1),
    .ring_in_data(16'hC35A),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string design_prefix = $sformatf("%m.dut.");
  bit [31:0] row_state = 32'h2545_F491;
  int errors = 0;

  function automatic logic [255:0] next_row();
    logic [255:0] row;
    for (int part = 0; part < 8; part++) begin
      row_state ^= row_state << 13;
      row_state ^= row_state >> 17;
      row_state ^= row_state << 5;
      row[32 * part +: 32] = row_state;
    end
    return row;
  endfunction

  // Flip-flops behind the macros capture their read data, which in the netlist run holds whatever the
  // last shift edge read. Both runs therefore set every macro's read data to the same words first.
  task automatic set_macro_outputs();
    row_state = 32'h2545_F491;
    dut.\g_tile[0].u_data_tile.u_sram_data.u_ram .rd_out = next_row();
    dut.\g_tile[1].u_data_tile.u_sram_data.u_ram .rd_out = next_row();
    dut.\g_tile[2].u_data_tile.u_sram_data.u_ram .rd_out = next_row();
    dut.\g_tile[3].u_data_tile.u_sram_data.u_ram .rd_out = next_row();
    dut.\g_tile[0].u_data_tile.u_sram_secded.u_ram .rd_out = next_row();
    dut.\g_tile[1].u_data_tile.u_sram_secded.u_ram .rd_out = next_row();
    dut.\g_tile[2].u_data_tile.u_sram_secded.u_ram .rd_out = next_row();
    dut.\g_tile[3].u_data_tile.u_sram_secded.u_ram .rd_out = next_row();
    dut.\g_tile[0].u_data_tile.u_sram_bch.u_ram .rd_out = next_row();
    dut.\g_tile[1].u_data_tile.u_sram_bch.u_ram .rd_out = next_row();
    dut.\g_tile[2].u_data_tile.u_sram_bch.u_ram .rd_out = next_row();
    dut.\g_tile[3].u_data_tile.u_sram_bch.u_ram .rd_out = next_row();
    dut.\u_tag_lookup.u_sram_tag.u_ram .rd_out = next_row();
  endtask

  // The capture frame runs 20 ns from the last shift edge to the first unload edge, as the capture
  // constraints time it. scan_en is low from 5 ns before the clk edge to 10 ns after the ring_clk edge.
  // Halfway to each capture edge the clock gates and flip-flops may be sampled by a probe.
  task automatic capture();
    #(2 * HALF_PERIOD_NS);
    scan_en = 1'b0;
    #(HALF_PERIOD_NS / 2);
    scan_capture_pkg::sampled_clock = "clk";
    -> scan_capture_pkg::sample;
    #(HALF_PERIOD_NS / 2);
    clk = 1'b1;
    #(HALF_PERIOD_NS / 2);
    scan_capture_pkg::sampled_clock = "ring_clk";
    -> scan_capture_pkg::sample;
    #(HALF_PERIOD_NS / 2);
    clk = 1'b0;
    ring_clk = 1'b1;
    #(HALF_PERIOD_NS);
    ring_clk = 1'b0;
    #(HALF_PERIOD_NS);
    scan_en = 1'b1;
  endtask

  task automatic pulse_both();
    #(HALF_PERIOD_NS);
    clk = 1'b1;
    ring_clk = 1'b1;
    #(HALF_PERIOD_NS);
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // netlist run: shift the load in through scan_in, capture, and shift the response out
  task automatic run_netlist(string load_file, string unload_file);
    string load_bits [CHAINS];
    string unload_bits [CHAINS];
    int channel;
    int chain;
    int cycles;
    string bits;

    channel = $fopen(load_file, "r");
    if (channel == 0) begin
      $display("ERROR no load file %s", load_file);
      errors++;
      return;
    end
    while ($fscanf(channel, "%d %s", chain, bits) == 2) begin
      if (chain >= 0 && chain < CHAINS) begin
        load_bits[chain] = bits;
      end
    end
    $fclose(channel);
    cycles = 0;
    foreach (load_bits[index]) begin
      if (load_bits[index].len() > cycles) begin
        cycles = load_bits[index].len();
      end
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = (edge_index < load_bits[index].len() && load_bits[index][edge_index] == "1");
      end
      pulse_both();
    end
    scan_in = '0;
    $display("LOADED %0d shift cycles at %0.1f ns", cycles, $realtime);

    set_macro_outputs();
    capture();
    $display("CAPTURED at %0.1f ns", $realtime);

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int index = 0; index < CHAINS; index++) begin
        unload_bits[index] = {unload_bits[index], $sformatf("%b", scan_out[index])};
      end
      pulse_both();
    end

    channel = $fopen(unload_file, "w");
    for (int index = 0; index < CHAINS; index++) begin
      $fdisplay(channel, "%0d %s", index, unload_bits[index]);
    end
    $fclose(channel);
    $display("UNLOADED %0d shift cycles at %0.1f ns", cycles, $realtime);
  endtask

  // reference run: set the flip-flops by name, capture, and write every flip-flop's state
  task automatic run_reference(string state_file, string captured_file);
    string name;
    int value;
    int channel;

    channel = $fopen(state_file, "r");
    if (channel == 0) begin
      $display("ERROR no state file %s", state_file);
      errors++;
      return;
    end
    while ($fscanf(channel, "%s %d", name, value) == 2) begin
      scan_capture_pkg::loaded[{design_prefix, name}] = value[0];
    end
    $fclose(channel);

    #(HALF_PERIOD_NS);
    -> scan_capture_pkg::load;
    #(HALF_PERIOD_NS);
    foreach (scan_capture_pkg::missing[index]) begin
      if (index < 5) begin
        $display("ERROR reference flip-flop %s has no loaded state", scan_capture_pkg::missing[index]);
      end
      errors++;
    end
    $display("LOADED %0d states by name", scan_capture_pkg::loaded.size());

    set_macro_outputs();
    capture();
    -> scan_capture_pkg::report;
    #(HALF_PERIOD_NS);

    channel = $fopen(captured_file, "w");
    foreach (scan_capture_pkg::names[index]) begin
      name = scan_capture_pkg::names[index];
      if (name.substr(0, design_prefix.len() - 1) != design_prefix) begin
        $display("ERROR flip-flop %s lies outside the design", name);
        errors++;
        continue;
      end
      $fdisplay(channel, "%s %b", name.substr(design_prefix.len(), name.len() - 1), scan_capture_pkg::values[index]);
    end
    $fclose(channel);
    $display("CAPTURED %0d reference flip-flops", scan_capture_pkg::names.size());
  endtask

  initial begin
    string mode;
    string first_file;
    string second_file;
    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("input=%s", first_file) || !$value$plusargs("output=%s", second_file)) begin
      $display("ERROR give +mode=netlist or +mode=reference, +input=FILE and +output=FILE");
      errors++;
    end else if (mode == "netlist") begin
      run_netlist(first_file, second_file);
    end else if (mode == "reference") begin
      run_reference(first_file, second_file);
    end else begin
      $display("ERROR mode %s not known", mode);
      errors++;
    end
    if (errors == 0) begin
      $display("CAPTURE RUN DONE");
    end else begin
      $display("CAPTURE RUN FAIL");
    end
    $finish;
  end

endmodule
