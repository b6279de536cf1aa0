module llc_bank_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import llc_pkg::*;

  typedef struct {
    bit received;
    bit error;
    bit [31:0] data;
  } reply_t;

  localparam logic [15:0] ADDRESS_MAP_SET = 16'h0010;
  localparam int ATTEMPTS = 20;
  localparam int REPLY_RING_CYCLES = 400;
  localparam int READY_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;

  // sweep of the core reset across one register access
  localparam real SWEEP_FROM_NS = -10.0;
  localparam real SWEEP_TO_NS = 60.0;
  localparam int SWEEP_SHORTEST = 4;
  localparam int SWEEP_LONGEST = 20;
  localparam real SWEEP_PHASES [2] = '{0.25, 0.75};
  localparam real PHASE_TOLERANCE = 0.1;
  localparam int ALIGN_RING_CYCLES = 100;

  // ports
  logic clk;
  logic rst_n;
  logic req_valid;
  logic req_ready;
  logic [39:0] req_addr;
  logic [1:0] req_op;
  logic [255:0] req_wdata;
  logic [31:0] req_mask;
  logic rsp_valid;
  logic rsp_ready;
  logic [255:0] rsp_data;
  logic [1:0] rsp_status;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  llc_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_op(req_op),
    .req_wdata(req_wdata),
    .req_mask(req_mask),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_status(rsp_status),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "all";
  real period_ns = 0.943;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.217;
  bit clocks_started = 1'b0;

  string test_now = "start";
  string point_now = "";
  int failures = 0;
  int test_failures = 0;

  function automatic void fail(string text);
    failures++;
    test_failures++;
    if (test_failures <= REPORT_LIMIT) begin
      $error("%s%s: %s", test_now, point_now, text);
    end
  endfunction

  // clocks, each edge from absolute time so that neither drifts
  initial begin
    clk = 1'b0;
    wait (clocks_started);
    for (longint edge_index = 1; 1; edge_index++) begin
      #(edge_index * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_started);
    for (longint edge_index = 1; 1; edge_index++) begin
      #(ring_phase_ns + edge_index * ring_period_ns / 2.0 - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  // position of a time within its clk cycle, 0 at a rising edge
  function automatic real clk_phase(realtime time_ns);
    real cycles;
    cycles = (time_ns - period_ns / 2.0) / period_ns;
    return cycles - $floor(cycles);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ring frames in and out
  bit [15:0] reply_words [$];
  bit [63:0] replies [$];
  bit ring_waiting = 1'b0;

  // words are driven at the falling edge, so the caller starts at one
  task automatic send_frame(bit write, bit [15:0] address, bit [31:0] value);
    bit [15:0] words [4];
    words[0] = {1'b0, write, 14'd0};
    words[1] = address;
    words[2] = value[31:16];
    words[3] = value[15:0];
    for (int index = 0; index < 4; index++) begin
      if (index > 0) begin
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data = words[index];
    end
    @(posedge ring_clk);
    ring_waiting = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      reply_words.push_back(ring_out_data);
      if (reply_words.size() == 4) begin
        replies.push_back({reply_words[0], reply_words[1], reply_words[2], reply_words[3]});
        reply_words.delete();
      end
    end else if (reply_words.size() != 0) begin
      fail($sformatf("reply frame of %0d words", reply_words.size()));
      reply_words.delete();
    end
  end

  task automatic wait_reply(bit write, bit [15:0] address, bit [31:0] value, output reply_t reply);
    bit [63:0] frame;
    int waited;
    reply.received = 1'b0;
    reply.error = 1'b0;
    reply.data = '0;
    waited = 0;
    while (replies.size() == 0 && waited < REPLY_RING_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    if (replies.size() == 0) begin
      fail($sformatf("no reply to a %s of register %02h within %0d ring cycles", write ? "write" : "read", address,
                     REPLY_RING_CYCLES));
      return;
    end
    frame = replies.pop_front();
    reply.received = 1'b1;
    reply.error = frame[61];
    reply.data = frame[31:0];
    if (frame[63:62] != {1'b1, write} || frame[60:48] != '0 || frame[47:32] != address) begin
      fail($sformatf("reply head %04h %04h to a %s of register %02h", frame[63:48], frame[47:32],
                     write ? "write" : "read", address));
    end
    if (write && reply.data != value) begin
      fail($sformatf("reply to a write of %08h carries %08h", value, reply.data));
    end
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] value, output reply_t reply);
    @(negedge ring_clk);
    send_frame(write, address, value);
    wait_reply(write, address, value, reply);
  endtask

  // an access repeated while it gets error replies, as after a core reset
  task automatic performed_access(bit write, bit [15:0] address, bit [31:0] value, output reply_t reply);
    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      ring_access(write, address, value, reply);
      if (reply.received && !reply.error) begin
        return;
      end
    end
    fail($sformatf("%s of register %02h got no performed reply in %0d attempts", write ? "write" : "read", address,
                   ATTEMPTS));
  endtask

  // held reply data: once the acknowledge rises, the read data and error bit stay as they are until
  // the ring node takes them or drops the access
  bit result_load_next = 1'b0;
  bit held_open = 1'b0;
  bit held_seen = 1'b0;
  realtime held_from = 0.0;
  realtime held_until = -1.0;
  int held_windows = 0;
  int held_changes = 0;
  int held_changes_seen = 0;
  int late_acknowledges = 0;

  always @(negedge ring_clk) begin
    result_load_next = dut.u_ring_node.result_load === 1'b1;
  end

  always @(posedge ring_clk) begin
    if (held_open && dut.u_access_sync.acknowledge === 1'b1) begin
      held_seen = 1'b1;
    end
    if (result_load_next) begin
      held_open = 1'b0;
      held_until = $realtime;
      ring_waiting = 1'b0;
    end
  end

  // An acknowledge of an access that the ring node has already dropped opens no window, because
  // nothing on the ring side takes its data.
  always @(posedge dut.u_access_sync.acknowledge) begin
    if (!ring_waiting) begin
      late_acknowledges++;
    end else if (!held_open) begin
      held_open = 1'b1;
      held_seen = 1'b0;
      held_from = $realtime;
      held_windows++;
    end
  end

  always @(dut.u_bank_regs.access_read_data or dut.u_bank_regs.access_error) begin
    if ((held_open || $realtime == held_until) && $realtime > held_from) begin
      held_changes++;
      held_changes_seen += held_seen;
      fail($sformatf("held reply changed to data %08h error %0b at %0.3f ns, %0.3f ns after the acknowledge rose (%s)",
                     dut.u_bank_regs.access_read_data, dut.u_bank_regs.access_error, $realtime,
                     $realtime - held_from, held_seen ? "the ring clock had seen it" : "no ring edge had seen it yet"));
    end
  end

  // no port transfer while the core is in reset; these outputs change only at rising edges of clk,
  // so the middle of a cycle shows them as the next edge does
  longint reset_edges_checked = 0;

  always @(negedge clk) begin
    if (dut.core_rst_n === 1'b0) begin
      reset_edges_checked++;
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0) begin
        fail($sformatf("req_ready %b rsp_valid %b in the clk cycle at %0.3f ns, with core_rst_n low",
                       req_ready, rsp_valid, $realtime));
      end
    end
  end

  // MAP_SET as written before a core reset cleared it; it changes only at rising edges of clk
  bit map_set_written = 1'b0;
  bit map_set_cleared = 1'b0;

  always @(negedge clk) begin
    if (dut.u_bank_regs.map_set === 6'd9) begin
      map_set_written = 1'b1;
    end else if (map_set_written && dut.u_bank_regs.map_set === 6'd0) begin
      map_set_cleared = 1'b1;
    end
  end

  // one register access with a core reset of length clk cycles starting step cycles into the sweep
  task automatic sweep_point(bit write, real phase, int length, int step, output reply_t reply);
    realtime last_word_edge;
    int waited;

    // the last word must be taken at the chosen place in a clk cycle
    for (waited = 0; waited < ALIGN_RING_CYCLES; waited++) begin
      @(negedge ring_clk);
      last_word_edge = $realtime + 3.5 * ring_period_ns;
      if (clk_phase(last_word_edge) >= phase - PHASE_TOLERANCE
          && clk_phase(last_word_edge) <= phase + PHASE_TOLERANCE) begin
        break;
      end
    end
    if (waited == ALIGN_RING_CYCLES) begin
      fail($sformatf("no ring edge in %0d cycles fell at phase %0.2f of clk", ALIGN_RING_CYCLES, phase));
    end
    map_set_written = 1'b0;
    map_set_cleared = 1'b0;

    fork
      begin
        send_frame(write, ADDRESS_MAP_SET, write ? 32'd9 : 32'd0);
        wait_reply(write, ADDRESS_MAP_SET, write ? 32'd9 : 32'd0, reply);
      end
      begin
        #(last_word_edge + SWEEP_FROM_NS - $realtime);
        repeat (step + 1) @(negedge clk);
        rst_n = 1'b0;
        point_now = $sformatf("%s offset %0.3f ns", point_now, $realtime - last_word_edge);
        wait_cycles(length);
        rst_n = 1'b1;
      end
    join
  endtask

  function automatic int sweep_steps();
    return int'($ceil((SWEEP_TO_NS - SWEEP_FROM_NS) / period_ns));
  endfunction

  // outcomes of a sweep point, the last two being failures
  localparam int OUTCOMES = 5;

  function automatic string outcome_counts(bit write, int counts [OUTCOMES]);
    if (write) begin
      return {$sformatf("error and 0 read %0d, performed and 9 read %0d, ", counts[0], counts[1]),
              $sformatf("performed and cleared by the reset %0d, error and 9 read %0d, other %0d", counts[2], counts[3],
                        counts[4])};
    end
    return {$sformatf("error %0d, performed with 5 %0d, performed with 0 %0d, ", counts[0], counts[1], counts[2]),
            $sformatf("performed with another value %0d, other %0d", counts[3], counts[4])};
  endfunction

  function automatic int write_outcome(reply_t reply, reply_t readback);
    if (!reply.received || !readback.received || readback.error) begin
      return 4;
    end
    if (reply.error) begin
      if (readback.data == 32'd0) begin
        return 0;
      end
      fail($sformatf("error reply, and MAP_SET reads %0d", readback.data));
      return 3;
    end
    if (readback.data == 32'd9) begin
      return 1;
    end
    if (readback.data == 32'd0 && map_set_cleared) begin
      return 2;
    end
    fail($sformatf("performed reply, and MAP_SET reads %0d%s", readback.data,
                   map_set_written ? "" : " without having held 9"));
    return 4;
  endfunction

  function automatic int read_outcome(reply_t reply);
    if (!reply.received) begin
      return 4;
    end
    if (reply.error) begin
      return 0;
    end
    if (reply.data == 32'd5) begin
      return 1;
    end
    if (reply.data == 32'd0) begin
      return 2;
    end
    fail($sformatf("performed reply carries %0d, a value MAP_SET never held", reply.data));
    return 3;
  endfunction

  task automatic test_sweep(bit write);
    int totals [OUTCOMES] = '{default: 0};
    int points = 0;
    int changes_before;
    int changes_seen_before;

    changes_before = held_changes;
    changes_seen_before = held_changes_seen;
    for (int length = SWEEP_SHORTEST; length <= SWEEP_LONGEST; length++) begin
      for (int phase_index = 0; phase_index < $size(SWEEP_PHASES); phase_index++) begin
        int counts [OUTCOMES] = '{default: 0};

        for (int step = 0; step <= sweep_steps(); step++) begin
          reply_t setup;
          reply_t reply;
          reply_t readback;
          int outcome;

          point_now = $sformatf(" phase %0.2f length %0d step %0d", SWEEP_PHASES[phase_index], length, step);
          performed_access(1'b1, ADDRESS_MAP_SET, 32'd5, setup);
          sweep_point(write, SWEEP_PHASES[phase_index], length, step, reply);
          if (write) begin
            performed_access(1'b0, ADDRESS_MAP_SET, 32'd0, readback);
            outcome = write_outcome(reply, readback);
          end else begin
            outcome = read_outcome(reply);
          end
          counts[outcome]++;
          totals[outcome]++;
          points++;
        end

        point_now = "";
        $display("%s phase %0.2f length %2d: %0d points, %s", test_now, SWEEP_PHASES[phase_index], length,
                 sweep_steps() + 1, outcome_counts(write, counts));
      end
    end

    $display("%s: %0d points, %s", test_now, points, outcome_counts(write, totals));
    $display("%s: held reply changed %0d times, %0d of them after a ring edge had seen the acknowledge", test_now,
             held_changes - changes_before, held_changes_seen - changes_seen_before);
  endtask

  // request traffic: reads of a few addresses offered every cycle, rsp_ready toggling
  localparam logic [39:0] TRAFFIC_ADDRESSES [4] = '{
    40'h00_0008_0040, 40'h00_0010_0320, 40'h01_2300_0FC0, 40'h7F_FFF0_0000
  };

  bit traffic = 1'b0;
  int traffic_index = 0;
  longint cycles = 0;
  longint transfers = 0;
  longint responses = 0;

  always @(negedge clk) begin
    if (traffic) begin
      req_valid <= 1'b1;
      req_op <= OP_READ;
      req_addr <= TRAFFIC_ADDRESSES[traffic_index % 4];
      rsp_ready <= ~rsp_ready;
      traffic_index++;
    end else begin
      req_valid <= 1'b0;
      rsp_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    cycles++;
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      transfers++;
    end
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      responses++;
    end
  end

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (req_ready !== 1'b1 && waited < READY_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      fail($sformatf("req_ready stayed low for %0d cycles", READY_CYCLES));
    end
  endtask

  task automatic test_port_reset();
    int lengths [3] = '{4, 6, 8};
    longint checked_before;

    traffic = 1'b1;
    wait_ready();
    checked_before = reset_edges_checked;
    for (int repetition = 0; repetition < $size(lengths); repetition++) begin
      longint transfers_before;
      longint responses_before;
      bit ready_at_fall;
      bit valid_at_fall;
      longint released;

      point_now = $sformatf(" repetition %0d length %0d", repetition, lengths[repetition]);
      transfers_before = transfers;
      responses_before = responses;
      wait_cycles(200);
      if (transfers == transfers_before || responses == responses_before) begin
        fail($sformatf("no traffic before the reset: %0d requests, %0d responses", transfers - transfers_before,
                       responses - responses_before));
      end

      // The core synchronizer's first stage is forced to take the fall at E1, while a zero-delay
      // simulation takes it at E2 everywhere else.
      for (int waited = 0; waited < READY_CYCLES; waited++) begin
        @(posedge clk);
        ready_at_fall = req_ready;
        valid_at_fall = rsp_valid;
        if (ready_at_fall && valid_at_fall) begin
          break;
        end
      end
      #1ps;
      force dut.u_core_reset.first = 1'b0;
      #19ps;
      rst_n = 1'b0;
      @(posedge clk);
      @(negedge clk);
      release dut.u_core_reset.first;
      if (dut.core_rst_n !== 1'b0) begin
        fail("the core reset did not fall at the second edge after the first stage was forced");
      end
      repeat (lengths[repetition] - 1) @(posedge clk);
      #20ps;
      rst_n = 1'b1;
      released = cycles;
      wait_cycles(8);
      wait_ready();
      $display("%s%s: req_ready %b rsp_valid %b at the fall, req_ready high %0d cycles after the release", test_now,
               point_now, ready_at_fall, valid_at_fall, cycles - released);
    end
    wait_cycles(200);
    traffic = 1'b0;
    wait_cycles(4);
    point_now = "";
    $display("%s: %0d requests, %0d responses, %0d cycles checked with the core in reset", test_now, transfers,
             responses, reset_edges_checked - checked_before);
    if (reset_edges_checked - checked_before < 4 * $size(lengths)) begin
      fail("too few cycles with the core in reset were checked");
    end
  endtask

  task automatic run_test(string name);
    test_now = name;
    point_now = "";
    test_failures = 0;
    case (name)
      "write_sweep": test_sweep(1'b1);
      "read_sweep": test_sweep(1'b0);
      "port_reset": test_port_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
    point_now = "";
    $display("%s: %0d failures%s", name, test_failures,
             test_failures > REPORT_LIMIT ? $sformatf(", %0d of them not shown", test_failures - REPORT_LIMIT) : "");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_op = '0;
    req_wdata = '0;
    req_mask = '1;
    rsp_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    $display("test %s clock %0.4f ns ring clock %0.4f ns phase %0.3f ns", test_name, period_ns, ring_period_ns,
             ring_phase_ns);
    clocks_started = 1'b1;

    fork
      begin
        wait_ring_cycles(6);
        ring_rst_n = 1'b1;
        wait_ring_cycles(4);
      end
      begin
        wait_cycles(12);
        rst_n = 1'b1;
      end
    join

    if (test_name == "all") begin
      run_test("write_sweep");
      run_test("read_sweep");
      run_test("port_reset");
    end else begin
      run_test(test_name);
    end

    test_now = "end";
    point_now = "";
    if (test_name != "port_reset" && held_windows == 0) begin
      fail("the held reply was never watched");
    end
    $display("held replies watched %0d, acknowledges after a dropped access %0d, failures %0d", held_windows,
             late_acknowledges, failures);
    if (failures == 0) begin
      $display("RESET-TB PASS");
    end else begin
      $error("RESET-TB FAIL with %0d failures", failures);
    end
    $finish;
  end

endmodule
