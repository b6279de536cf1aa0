module scan_shift_top #(
  parameter real HALF_PERIOD_NS = 5.0,
  parameter bit READ_MACROS = 1'b1
);

  timeunit 1ns;
  timeprecision 1ps;

  import llc_pkg::*;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 32;
  localparam real CORE_PERIOD_NS = 0.870;
  localparam real RING_PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic req_valid = 1'b0;
  logic [39:0] req_addr = '0;
  logic [1:0] req_op = '0;
  logic [255:0] req_wdata = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic req_ready;
  logic rsp_valid;
  logic [255:0] rsp_data;
  logic [1:0] rsp_status;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  llc_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_op(req_op),
    .req_wdata(req_wdata),
    .req_mask(32'hFFFF_FFFF),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b1),
    .rsp_data(rsp_data),
    .rsp_status(rsp_status),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain description from the netlist: clock (0 clk, 1 ring_clk, -1 missing), length, parity
  int chain_clock [CHAINS];
  int chain_length [CHAINS];
  int chain_parity [CHAINS];
  int chain_errors [CHAINS];
  int chain_checked [CHAINS];
  bit [31:0] pattern_state [CHAINS];
  int errors = 0;
  bit power_window = 1'b0;
  real window_from_ns = -1.0;
  real setup_ns = 0.0;

  function automatic void read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      string text;
      string clock;
      int length;
      int parity;
      chain_clock[chain] = -1;
      if ($value$plusargs($sformatf("chain_%0d=%%s", chain), text)) begin
        if ($sscanf(text, "%d,%d,%s", length, parity, clock) == 3 && length > 0) begin
          chain_length[chain] = length;
          chain_parity[chain] = parity;
          if (clock == "clk") begin
            chain_clock[chain] = 0;
          end else if (clock == "ring_clk") begin
            chain_clock[chain] = 1;
          end
        end
        if (chain_clock[chain] < 0) begin
          $display("ERROR chain %0d: description '%s' not understood", chain, text);
          errors++;
        end
      end else begin
        $display("ERROR chain %0d: not traced from scan_in to scan_out", chain);
        errors++;
      end
      pattern_state[chain] = 32'h1234_5679 ^ (32'(chain) * 32'h9E37_79B9);
    end
  endfunction

  function automatic bit next_bit(int chain);
    bit [31:0] state;
    state = pattern_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[chain] = state;
    return state[31];
  endfunction

  // a chain that mixes in a flip-flop of the other clock loses its pattern in the phases
  // that run one clock alone
  task automatic shift(string phase, bit core_clock, bit ring_clock, int cycles);
    bit sent [CHAINS][$];
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(HALF_PERIOD_NS);
      clk = core_clock;
      ring_clk = ring_clock;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      ring_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (chain_clock[chain] < 0 || !(chain_clock[chain] == 0 ? core_clock : ring_clock)) begin
          continue;
        end
        if (edge_index < chain_length[chain]) begin
          continue;
        end
        expected = sent[chain][edge_index - chain_length[chain]] ^ chain_parity[chain][0];
        chain_checked[chain]++;
        if (scan_out[chain] !== expected) begin
          chain_errors[chain]++;
          if (chain_errors[chain] <= 2) begin
            $display("ERROR %s: scan_out[%0d] is %b after edge %0d, %b expected", phase, chain, scan_out[chain], edge_index, expected);
          end
        end
      end
    end
  endtask

  function automatic logic [255:0] random_sector();
    logic [255:0] sector;
    for (int part = 0; part < 8; part++) begin
      sector[32 * part +: 32] = $urandom();
    end
    return sector;
  endfunction

  function automatic bit [39:0] address_of(int way, int sector);
    bit [20:0] tag;
    tag = 21'h1000 + 21'(way);
    return {tag, 7'h2A, 6'h0, 1'(sector), 5'h0};
  endfunction

  // the macros hold no scan state, so their outputs keep the last read from before scan_en rose
  function automatic int known_macro_outputs();
    int known;
    known = 0;
    known += !$isunknown(dut.\g_tile[0].u_data_tile.u_sram_data.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[1].u_data_tile.u_sram_data.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[2].u_data_tile.u_sram_data.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[3].u_data_tile.u_sram_data.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[0].u_data_tile.u_sram_secded.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[1].u_data_tile.u_sram_secded.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[2].u_data_tile.u_sram_secded.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[3].u_data_tile.u_sram_secded.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[0].u_data_tile.u_sram_bch.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[1].u_data_tile.u_sram_bch.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[2].u_data_tile.u_sram_bch.u_ram .rd_out);
    known += !$isunknown(dut.\g_tile[3].u_data_tile.u_sram_bch.u_ram .rd_out);
    known += !$isunknown(dut.\u_tag_lookup.u_sram_tag.u_ram .rd_out);
    return known;
  endfunction

  // functional clocks of the set-up, each stopping low once the set-up clears the flag
  bit setup_clocks = 1'b0;

  task automatic run_setup_clocks();
    fork
      while (setup_clocks) begin
        #(CORE_PERIOD_NS / 2.0);
        clk = 1'b1;
        #(CORE_PERIOD_NS / 2.0);
        clk = 1'b0;
      end
      while (setup_clocks) begin
        #(RING_PERIOD_NS / 2.0);
        ring_clk = 1'b1;
        #(RING_PERIOD_NS / 2.0);
        ring_clk = 1'b0;
      end
    join
  endtask

  // one request at a time, offered after a falling edge, with ready and the response sampled a quarter
  // period later, well before the rising edge that transfers them
  task automatic transfer(bit [1:0] op, bit [39:0] address, bit [255:0] data, output logic [255:0] answer,
                          output logic [1:0] status);
    bit accepted;
    @(negedge clk);
    req_op = op;
    req_addr = address;
    req_wdata = data;
    req_valid = 1'b1;
    accepted = 1'b0;
    while (!accepted) begin
      #(CORE_PERIOD_NS / 4.0);
      accepted = req_ready === 1'b1;
      @(negedge clk);
    end
    req_valid = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 4.0);
      if (rsp_valid === 1'b1) begin
        break;
      end
      @(negedge clk);
    end
    answer = rsp_data;
    status = rsp_status;
  endtask

  task automatic fill_and_read();
    bit [255:0] stored [WAYS][2];
    logic [255:0] answer;
    logic [1:0] status;
    for (int way = 0; way < WAYS; way++) begin
      for (int sector = 0; sector < 2; sector++) begin
        stored[way][sector] = random_sector();
        transfer(OP_FILL, address_of(way, sector), stored[way][sector], answer, status);
        if (status !== ST_OK) begin
          $display("ERROR set-up: FILL of way %0d sector %0d answered %b", way, sector, status);
          errors++;
        end
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      for (int sector = 0; sector < 2; sector++) begin
        transfer(OP_READ, address_of(way, sector), '0, answer, status);
        if (status !== ST_OK) begin
          $display("ERROR set-up: READ of way %0d sector %0d answered %b", way, sector, status);
          errors++;
        end else if (answer !== stored[way][sector]) begin
          $display("ERROR set-up: READ of way %0d sector %0d returned other data", way, sector);
          errors++;
        end
      end
    end
  endtask

  // resets and the boot BIST, which reads every macro, then both sectors of every way of one set filled with
  // random data and read back, so that the tag, data and SEC-DED macros hold a read of that data
  task automatic functional_setup(real setup_ns);
    bit done;
    real end_ns;
    int known;
    done = 1'b0;
    end_ns = setup_ns - 2.0 * RING_PERIOD_NS;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    setup_clocks = 1'b1;
    fork
      run_setup_clocks();
      begin
        fork
          begin
            repeat (6) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            repeat (6) @(negedge clk);
            rst_n = 1'b1;
            do begin
              @(negedge clk);
            end while (req_ready !== 1'b1);
            $display("SHIFT SETUP BIST ended at %0.1f ns", $realtime);
            fill_and_read();
            repeat (8) @(negedge clk);
            done = 1'b1;
          end
          #(end_ns - $realtime);
        join_any
        disable fork;
        setup_clocks = 1'b0;
      end
    join

    known = known_macro_outputs();
    $display("SHIFT SETUP ended at %0.1f ns, macro outputs known: %0d of 13", $realtime, known);
    if (!done || $realtime > setup_ns) begin
      $display("ERROR set-up did not end by %0.1f ns", setup_ns);
      errors++;
    end
    if (known != 13) begin
      $display("ERROR %0d macro outputs are unknown when scan_en rises", 13 - known);
      errors++;
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
  endtask

  initial begin
    int longest;
    int passed;
    int phases;
    read_chains();
    longest = 0;
    foreach (chain_length[chain]) begin
      if (chain_clock[chain] >= 0 && chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end

    // a power run starts in functional mode and shifts from setup_ns on, with both clocks only, and its
    // activity must start once every chain holds the pattern
    void'($value$plusargs("setup_ns=%f", setup_ns));
    if (READ_MACROS && setup_ns > 0.0) begin
      functional_setup(setup_ns);
    end
    power_window = $value$plusargs("window_from_ns=%f", window_from_ns);
    if (power_window && (window_from_ns - setup_ns < 2.0 * HALF_PERIOD_NS * (longest + 1)
                         || window_from_ns - setup_ns > 2.0 * HALF_PERIOD_NS * (2 * longest))) begin
      $display("ERROR window from %0.1f ns does not start after the longest chain has filled", window_from_ns);
      errors++;
    end

    #(setup_ns > $realtime ? setup_ns - $realtime + HALF_PERIOD_NS : HALF_PERIOD_NS);
    shift("both clocks", 1'b1, 1'b1, 2 * longest + EXTRA_CYCLES);
    phases = 1;
    if (power_window) begin
      $display("SHIFT WINDOW %0.1f to %0.1f ns at %0.1f MHz", window_from_ns, $realtime, 1000.0 / (2.0 * HALF_PERIOD_NS));
    end else begin
      shift("clk alone", 1'b1, 1'b0, 2 * longest + EXTRA_CYCLES);
      shift("ring_clk alone", 1'b0, 1'b1, 2 * longest + EXTRA_CYCLES);
      phases = 2;
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] < 0) begin
        continue;
      end
      // each phase that clocks the chain checks every bit that reached scan_out
      if (chain_checked[chain] != phases * (2 * longest + EXTRA_CYCLES - chain_length[chain] + 1)) begin
        $display("ERROR chain %0d: %0d bits checked", chain, chain_checked[chain]);
        errors++;
      end else if (chain_errors[chain] == 0) begin
        passed++;
      end
      $display("chain %0d: %0d flip-flops, %0d bits checked, %0d wrong", chain, chain_length[chain], chain_checked[chain], chain_errors[chain]);
    end
    $display("FIGURE scan_chains_passed %0d", passed);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (passed == CHAINS && errors == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
