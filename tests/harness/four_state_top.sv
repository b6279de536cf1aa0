module four_state_top;

  timeunit 1ns;
  timeprecision 1ps;

  llc_bank_tb bench ();

  // clk edges a reset needs before each output must be known
  localparam int READY_VALID_EDGES = 2;
  localparam int RESET_EDGES = 4;
  localparam int RING_EDGES = 2;

  int max_cycles = 40000;
  int min_cycles = 2000;
  int report_limit = 20;

  int core_edges = -1;
  int ring_edges = -1;
  longint checked_cycles = 0;
  longint ring_checked_cycles = 0;
  longint core_cycles = 0;
  longint requests = 0;
  longint responses = 0;
  longint unknown_cycles = 0;
  longint first_unknown_ns = -1;
  bit ready_seen = 1'b0;
  bit timed_out = 1'b0;

  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("min_cycles=%d", min_cycles));
  end

  function automatic void report(string domain, string what);
    unknown_cycles++;
    if (first_unknown_ns < 0) begin
      first_unknown_ns = longint'($realtime);
    end
    if (unknown_cycles <= report_limit) begin
      $display("UNKNOWN %0.3f ns %s%s", $realtime, domain, what);
    end
    // a netlist that has gone unknown crawls, so stop soon after the first reports
    if (unknown_cycles >= 4 * report_limit) begin
      $display("stopped after %0d unknown cycles", unknown_cycles);
      $finish;
    end
  endfunction

  // edges of clk since rst_n first fell, counted up to the last output's need
  always @(posedge bench.clk) begin
    core_cycles++;
    if (bench.rst_n === 1'b0 && core_edges < 0) begin
      core_edges = 0;
    end
    if (core_edges >= 0 && core_edges < RESET_EDGES) begin
      core_edges++;
    end
    if (bench.req_valid === 1'b1 && bench.req_ready === 1'b1) begin
      requests++;
    end
    if (bench.rsp_valid === 1'b1 && bench.rsp_ready === 1'b1) begin
      responses++;
    end
    if (bench.req_ready === 1'b1) begin
      ready_seen = 1'b1;
    end
    if (core_cycles > max_cycles) begin
      timed_out = 1'b1;
      $display("stopped at the limit of %0d cycles", max_cycles);
      $finish;
    end
  end

  always @(posedge bench.ring_clk) begin
    if (bench.ring_rst_n === 1'b0 && ring_edges < 0) begin
      ring_edges = 0;
    end
    if (ring_edges >= 0 && ring_edges < RING_EDGES) begin
      ring_edges++;
    end
  end

  // outputs are flip-flop outputs, so the middle of each cycle shows what the last edge left
  always @(negedge bench.clk) begin
    string what;
    what = "";
    if (core_edges >= READY_VALID_EDGES) begin
      if ($isunknown(bench.req_ready)) begin
        what = {what, " req_ready"};
      end
      if ($isunknown(bench.rsp_valid)) begin
        what = {what, " rsp_valid"};
      end
    end
    if (core_edges >= RESET_EDGES) begin
      checked_cycles++;
      if ($isunknown(bench.rsp_status)) begin
        what = {what, " rsp_status"};
      end
      if (bench.rsp_valid !== 1'b0 && $isunknown(bench.rsp_data)) begin
        what = {what, " rsp_data"};
      end
    end
    if (what != "") begin
      report("clk", what);
    end
  end

  always @(negedge bench.ring_clk) begin
    if (ring_edges >= RING_EDGES) begin
      ring_checked_cycles++;
      if ($isunknown(bench.ring_out_valid)) begin
        report("ring_clk", " ring_out_valid");
      end
    end
  end

  final begin
    bit passed;
    $display("FIGURE four_state_cycles %0d", checked_cycles);
    $display("FIGURE four_state_ring_cycles %0d", ring_checked_cycles);
    $display("FIGURE four_state_requests %0d", requests);
    $display("FIGURE four_state_responses %0d", responses);
    $display("FIGURE four_state_unknown_cycles %0d", unknown_cycles);
    passed = 1'b1;
    if (unknown_cycles != 0) begin
      $display("FAIL a control output was unknown in %0d cycles, first at %0d ns", unknown_cycles, first_unknown_ns);
      passed = 1'b0;
    end
    if (timed_out) begin
      $display("FAIL the run did not end within %0d cycles", max_cycles);
      passed = 1'b0;
    end
    if (checked_cycles < min_cycles || !ready_seen || responses == 0) begin
      $display("FAIL too little was checked: %0d cycles, req_ready %s, %0d responses",
               checked_cycles, ready_seen ? "rose" : "never rose", responses);
      passed = 1'b0;
    end
    if (passed) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
  end

endmodule
