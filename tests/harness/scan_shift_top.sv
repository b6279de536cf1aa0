module scan_shift_top #(
  parameter real HALF_PERIOD_NS = 5.0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 32;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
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
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_addr(40'h0),
    .req_op(2'h0),
    .req_wdata(256'h0),
    .req_mask(32'h0),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b0),
    .rsp_data(rsp_data),
    .rsp_status(rsp_status),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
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

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int part = 0; part < 8; part++) begin
      row[32 * part +: 32] = $urandom();
    end
    return row;
  endfunction

  // the macro models start with unknown rows, and shift enables the macros with whatever the chains hold,
  // so a power run gives every row a random word to keep the reads and the logic behind them known
  task automatic fill_macros();
    for (int row = 0; row < 256; row++) begin
      dut.\g_tile[0].u_data_tile.u_sram_data.u_ram .memory[row] = random_row();
      dut.\g_tile[1].u_data_tile.u_sram_data.u_ram .memory[row] = random_row();
      dut.\g_tile[2].u_data_tile.u_sram_data.u_ram .memory[row] = random_row();
      dut.\g_tile[3].u_data_tile.u_sram_data.u_ram .memory[row] = random_row();
      dut.\g_tile[0].u_data_tile.u_sram_secded.u_ram .memory[row] = random_row();
      dut.\g_tile[1].u_data_tile.u_sram_secded.u_ram .memory[row] = random_row();
      dut.\g_tile[2].u_data_tile.u_sram_secded.u_ram .memory[row] = random_row();
      dut.\g_tile[3].u_data_tile.u_sram_secded.u_ram .memory[row] = random_row();
      dut.\g_tile[0].u_data_tile.u_sram_bch.u_ram .memory[row] = random_row();
      dut.\g_tile[1].u_data_tile.u_sram_bch.u_ram .memory[row] = random_row();
      dut.\g_tile[2].u_data_tile.u_sram_bch.u_ram .memory[row] = random_row();
      dut.\g_tile[3].u_data_tile.u_sram_bch.u_ram .memory[row] = random_row();
    end
    for (int row = 0; row < 64; row++) begin
      dut.\u_tag_lookup.u_sram_tag.u_ram .memory[row] = random_row();
    end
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

    // a power run shifts with both clocks only, and its activity must start once every chain holds the pattern
    power_window = $value$plusargs("window_from_ns=%f", window_from_ns);
    if (power_window) begin
      fill_macros();
    end
    if (power_window && (window_from_ns < 2.0 * HALF_PERIOD_NS * (longest + 1) || window_from_ns > 2.0 * HALF_PERIOD_NS * (2 * longest))) begin
      $display("ERROR window from %0.1f ns does not start after the longest chain has filled", window_from_ns);
      errors++;
    end

    #(HALF_PERIOD_NS);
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
