module llc_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import llc_pkg::*;
  import llc_ref_pkg::*;
  import llc_fault_pkg::*;

  typedef struct {
    bit [1:0] op;
    bit [39:0] address;
    bit [255:0] write_data;
    bit [31:0] mask;
    int gap;
    int expect_status;
    int measure;
  } request_t;

  typedef struct {
    request_t request;
    response_t response;
    longint accept_cycle;
    int measure;
  } outstanding_t;

  // measurement classes of a request
  localparam int MEASURE_NONE = 0;
  localparam int MEASURE_LATENCY = 1;
  localparam int MEASURE_STREAM = 2;

  localparam int WATCHDOG_CYCLES = 400000;

  // register reply time
  localparam int SERVE_REGISTER_EDGES = 5;
  localparam int SERVE_MAINTENANCE_EDGES = 7;
  localparam int QUIET_CYCLES = 16;
  localparam int EDGE_HISTORY = 1024;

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

  string test_name = "basic";
  int seed = 1;
  bit verbose = 1'b0;
  real period_ns = 0.943;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.217;
  bit clocks_started = 1'b0;
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  llc_ref_model model;

  int error_count = 0;
  longint check_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // random numbers of the bench's own, so that a run repeats whatever the simulator seeds
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    wait (clocks_started);
    for (longint edge_index = 1; 1; edge_index++) begin
      #(edge_index * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  // ring edges come from absolute times, so that a period in fractions of a picosecond cannot
  // drift against clk
  initial begin
    realtime start;
    ring_clk = 1'b0;
    wait (clocks_started);
    start = $realtime + ring_phase_ns;
    for (longint edge_index = 1; 1; edge_index++) begin
      #(start + edge_index * ring_period_ns / 2.0 - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  // rising edges of both clocks
  realtime clk_rise [EDGE_HISTORY];
  realtime ring_rise [EDGE_HISTORY];
  longint clk_rises = 0;
  longint ring_rises = 0;

  always @(posedge clk) begin
    clk_rise[clk_rises % EDGE_HISTORY] = $realtime;
    clk_rises++;
  end

  always @(posedge ring_clk) begin
    ring_rise[ring_rises % EDGE_HISTORY] = $realtime;
    ring_rises++;
  end

  // request driver and response checker

  request_t pending [$];
  outstanding_t expected [$];
  request_t offer;
  bit offering = 1'b0;
  longint cycle = 0;
  longint accepted_count = 0;
  longint answered_count = 0;

  // rsp_ready: 0 always high, 1 random with ready_percent, 2 repeating ready_pattern, 3 high only at
  // the edge whose cycle is ready_edge; the random choice has its own state so that the requests do
  // not depend on how long the bank takes
  bit [31:0] ready_random_state = 32'h2545_F491;
  int ready_mode = 0;
  int ready_percent = 100;
  bit [7:0] ready_pattern = 8'b1010_1010;
  int ready_phase = 0;
  longint ready_edge = -1;

  bit last_rsp_valid = 1'b0;
  bit last_rsp_ready = 1'b0;
  bit [255:0] last_rsp_data = '0;
  bit [1:0] last_rsp_status = '0;

  // core reset tracking: edges since rst_n fell, -1 outside a reset
  int core_reset_edge = 0;
  int core_judge_edge = 4;
  bit core_in_reset = 1'b1;
  longint release_cycle = 0;
  longint ready_cycle = -1;
  longint first_accept_cycle = -1;
  longint ready_low_cycles = 0;

  // figures
  int latency_worst = 0;
  int latency_count = 0;
  longint stream_first_accept = -1;
  longint stream_first_response = -1;
  longint stream_last_response = -1;
  longint stream_responses = 0;
  longint stream_ready_cycles = 0;
  longint latency_sum = 0;
  longint corrected_answered = 0;
  longint error_response_cycle = -1;
  longint last_transfer_cycle = 0;
  int replies_timed = 0;
  int replies_untimed = 0;

  // BIST requested through the ring and not yet applied to the model
  bit bist_pending = 1'b0;

  // a register read during traffic: the model's value before the first request of the window
  // and after each accepted one
  bit watch_on = 1'b0;
  bit [15:0] watch_address;
  register_reply_t watch_values [$];
  longint watch_answered;

  function automatic string describe_request(request_t request);
    return $sformatf("op %0d address %010h mask %08h", request.op, request.address, request.mask);
  endfunction

  function automatic void report_unspecified();
    foreach (model.unspecified[i]) begin
      fail($sformatf("the case reaches an outcome that the specification leaves open: %s", model.unspecified[i]));
    end
    model.unspecified.delete();
  endfunction

  function automatic void accept(request_t request);
    outstanding_t item;
    if (bist_pending && ready_low_cycles > 256) begin
      if (model.bist_blocked() || model.any_lost()) begin
        fail("BIST ran although the model refuses it");
      end
      model.bist_start();
      bist_pending = 1'b0;
    end
    item.request = request;
    item.response = model.execute(request.op, request.address, request.write_data, request.mask);
    item.accept_cycle = cycle;
    item.measure = request.measure;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    report_unspecified();
    if (watch_on) begin
      watch_values.push_back(model.register_read(watch_address));
    end
    if (request.expect_status >= 0 && item.response.status != request.expect_status) begin
      fail($sformatf("model answers status %0d where the case expects %0d for %s", item.response.status, request.expect_status, describe_request(request)));
    end
    if (request.measure == MEASURE_STREAM && stream_first_accept < 0) begin
      stream_first_accept = cycle;
    end
    expected.push_back(item);
    accepted_count++;
    last_transfer_cycle = cycle;
  endfunction

  function automatic void check_response();
    outstanding_t item;
    bit [255:0] difference;
    if (expected.size() == 0) begin
      fail($sformatf("response with nothing outstanding: status %0d data %h", rsp_status, rsp_data));
      return;
    end
    item = expected.pop_front();
    answered_count++;
    last_transfer_cycle = cycle;
    check_count++;
    difference = (rsp_data ^ item.response.data) & item.response.care;
    if ($isunknown(rsp_status) || $isunknown(rsp_data & item.response.care) || rsp_status != item.response.status || difference != '0) begin
      fail($sformatf("response to %s accepted at cycle %0d: expected status %0d data %h, seen status %0d data %h",
                     describe_request(item.request), item.accept_cycle, item.response.status, item.response.data, rsp_status, rsp_data));
    end
    if (rsp_status == ST_CORRECTED) begin
      corrected_answered++;
    end
    if (rsp_status == ST_ERROR) begin
      error_response_cycle = cycle;
    end
    if (item.measure == MEASURE_LATENCY) begin
      int latency;
      latency = int'(cycle - item.accept_cycle);
      latency_count++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency != 7) begin
        fail($sformatf("uncontended clean read hit answered after %0d cycles instead of 7", latency));
      end
    end
    if (item.measure == MEASURE_STREAM) begin
      if (stream_first_response < 0) begin
        stream_first_response = cycle;
      end
      stream_last_response = cycle;
      stream_responses++;
      latency_sum += cycle - item.accept_cycle;
    end
  endfunction

  always @(posedge clk) begin
    bit transfer;
    cycle++;

    if (core_reset_edge >= 0) begin
      core_reset_edge++;
    end

    // reset and BIST: both handshakes closed until req_ready rises after the release
    if (core_in_reset && core_reset_edge >= core_judge_edge) begin
      if (rsp_valid !== 1'b0) begin
        fail("rsp_valid is not low during core reset or BIST");
      end
      if (!rst_n && req_ready !== 1'b0) begin
        fail("req_ready is not low during core reset");
      end
      if (rst_n && req_ready === 1'b1) begin
        if (cycle - release_cycle < 2000) begin
          fail($sformatf("req_ready rose %0d cycles after the reset, too soon for BIST", cycle - release_cycle));
        end
        core_in_reset = 1'b0;
        core_reset_edge = -1;
        core_judge_edge = 3;
        ready_cycle = cycle;
        first_accept_cycle = -1;
      end else if (rst_n && req_ready !== 1'b0) begin
        fail("req_ready is unknown during BIST");
      end
    end

    // a transfer can still happen at the first two edges after rst_n falls
    transfer = !core_in_reset || (core_judge_edge == 3 && (core_reset_edge == 1 || core_reset_edge == 2));

    // responses
    if (transfer) begin
      if ($isunknown(rsp_valid) || $isunknown(req_ready)) begin
        fail("req_ready or rsp_valid is unknown");
      end
      if (last_rsp_valid && !last_rsp_ready && rsp_valid !== 1'b1) begin
        fail("a response that was offered was withdrawn");
      end else if (last_rsp_valid && !last_rsp_ready && (rsp_data !== last_rsp_data || rsp_status !== last_rsp_status)) begin
        fail("a response that was offered changed before it was taken");
      end
      if (rsp_ready && stream_responses > 0 && expected.size() != 0 && expected[0].measure == MEASURE_STREAM) begin
        stream_ready_cycles++;
      end
      if (rsp_valid === 1'b1 && rsp_ready) begin
        check_response();
      end
    end
    last_rsp_valid = transfer && (rsp_valid === 1'b1);
    last_rsp_ready = rsp_ready;
    last_rsp_data = rsp_data;
    last_rsp_status = rsp_status;

    // requests
    if (transfer && req_ready === 1'b1) begin
      if (offering) begin
        accept(offer);
        offering = 1'b0;
      end
      ready_low_cycles = 0;
    end else begin
      ready_low_cycles++;
    end

    // the reset empties the pipeline and the queue, so their responses are dropped
    if (core_reset_edge == 2 && core_judge_edge == 3) begin
      expected.delete();
      model.core_reset();
      bist_pending = 1'b0;
    end

    if (!offering && pending.size() != 0) begin
      if (pending[0].gap > 0) begin
        pending[0].gap--;
      end else begin
        offer = pending.pop_front();
        offering = 1'b1;
      end
    end

    req_valid <= offering;
    req_op <= offer.op;
    req_addr <= offer.address;
    req_wdata <= offer.write_data;
    req_mask <= offer.mask;

    // rsp_ready for the next edge
    case (ready_mode)
      1: begin
        ready_random_state ^= ready_random_state << 13;
        ready_random_state ^= ready_random_state >> 17;
        ready_random_state ^= ready_random_state << 5;
        rsp_ready <= (ready_random_state % 100 < ready_percent);
      end
      2: begin
        rsp_ready <= ready_pattern[ready_phase];
        ready_phase = (ready_phase + 1) % 8;
      end
      3: rsp_ready <= (cycle + 1 == ready_edge);
      default: rsp_ready <= 1'b1;
    endcase

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      finish_bench();
    end
  end

  // register ring driver and monitor

  typedef struct {
    bit valid;
    bit [15:0] data;
  } ring_word_t;

  typedef struct {
    bit [63:0] words;
    realtime start;
  } ring_frame_t;

  ring_word_t ring_send [$];
  bit [15:0] ring_frame [$];
  realtime ring_frame_start;
  ring_frame_t ring_received [$];

  // edge that takes the last word of a request for this bank
  int ring_in_position = 0;
  bit ring_in_request = 1'b0;
  realtime request_end_time = 0.0;

  int ring_reset_edge = -1;
  bit ring_in_reset = 1'b1;

  always @(negedge ring_clk) begin
    if (ring_send.size() != 0) begin
      ring_word_t word;
      word = ring_send.pop_front();
      ring_in_valid <= word.valid;
      ring_in_data <= word.valid ? word.data : 16'h0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'h0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset_edge >= 0) begin
      ring_reset_edge++;
    end
    if (ring_in_reset) begin
      if (ring_reset_edge >= 3 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low during ring reset");
      end
    end else begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end
      if (ring_out_valid === 1'b1) begin
        if (ring_frame.size() == 0) begin
          ring_frame_start = $realtime;
        end
        ring_frame.push_back(ring_out_data);
        if (ring_frame.size() == 4) begin
          ring_received.push_back('{{ring_frame[0], ring_frame[1], ring_frame[2], ring_frame[3]}, ring_frame_start});
          ring_frame.delete();
        end
      end else if (ring_frame.size() != 0) begin
        fail($sformatf("ring frame of %0d words", ring_frame.size()));
        ring_frame.delete();
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_in_valid !== 1'b1) begin
      ring_in_position = 0;
    end else begin
      if (ring_in_position == 0) begin
        ring_in_request = !ring_in_data[15] && ring_in_data[5:0] == 6'd0;
      end
      if (ring_in_position == 3 && ring_in_request) begin
        request_end_time = $realtime;
      end
      ring_in_position = (ring_in_position + 1) % 4;
    end
  end

  // test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic bit [39:0] address_of(bit [20:0] tag, int set, int sector);
    bit [39:0] address;
    address = llc_ref_model::address_of(tag, set, sector);
    address[18:12] = random32();
    return address;
  endfunction

  function automatic bit [31:0] partial_mask();
    bit [31:0] mask;
    mask = random32();
    if (mask == '1) begin
      mask[random_below(32)] = 1'b0;
    end
    return mask;
  endfunction

  task automatic issue(bit [1:0] op, bit [39:0] address, bit [255:0] write_data = '0, bit [31:0] mask = '1,
                       int gap = 0, int expect_status = -1, int measure = MEASURE_NONE);
    request_t request;
    request.measure = measure;
    request.op = op;
    request.address = address;
    request.write_data = write_data;
    request.mask = mask;
    request.gap = gap;
    request.expect_status = expect_status;
    pending.push_back(request);
  endtask

  task automatic drain(int settle = 16);
    int waited;
    waited = 0;
    while (pending.size() != 0 || offering || expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 60000) begin
        fail($sformatf("drain: %0d requests still outstanding", expected.size()));
        finish_bench();
      end
    end
    repeat (settle) @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (core_in_reset) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        fail("req_ready never rose after reset");
        finish_bench();
      end
    end
  endtask

  // faults, planted in the macros and in the model together
  task automatic plant_stuck(int kind, int tile, int row, int bit_index, bit value);
    llc_fault_pkg::add_stuck(kind, tile, row, bit_index, value);
    model.add_stuck(kind, tile, row, bit_index, value);
  endtask

  task automatic plant_flip(int kind, int tile, int row, int bit_index);
    if (expected.size() != 0 || pending.size() != 0 || offering) begin
      fail("bench plants a soft error with requests in flight");
    end
    llc_fault_pkg::add_flip(kind, tile, row, bit_index);
    model.add_flip(kind, tile, row, bit_index);
  endtask

  function automatic int tile_of(int way);
    return llc_ref_model::tile_of(way);
  endfunction

  function automatic int row_of(int way, int set, int sector);
    return llc_ref_model::row_of(way, set, sector);
  endfunction

  // a weak line: one stuck data bit in one word of each sector
  task automatic make_weak(int set, int way, int word0, int word1);
    plant_stuck(KIND_DATA, tile_of(way), row_of(way, set, 0), 64 * word0 + 5 + way, 1'b1);
    plant_stuck(KIND_DATA, tile_of(way), row_of(way, set, 1), 64 * word1 + 40 + set % 20, 1'b0);
  endtask

  // a disabled line: two failing bits in one word, one of them a SEC-DED check bit
  task automatic make_disabled(int set, int way);
    plant_stuck(KIND_DATA, tile_of(way), row_of(way, set, 1), 64 * 2 + 9, 1'b1);
    plant_stuck(KIND_SECDED, tile_of(way), row_of(way, set, 1), 8 * 2 + 3, 1'b0);
  endtask

  task automatic fill_set(int set, bit [20:0] first_tag, int count, bit both_sectors = 1'b1);
    for (int i = 0; i < count; i++) begin
      issue(OP_FILL, address_of(first_tag + i, set, 0), random256());
      if (both_sectors) begin
        issue(OP_FILL, address_of(first_tag + i, set, 1), random256());
      end
    end
  endtask

  // register ring access; the reply frame comes back as words
  task automatic ring_frame_send(bit write, bit [15:0] address, bit [31:0] value, int hop, bit reply_form = 1'b0);
    ring_word_t word;
    word.valid = 1'b1;
    word.data = {reply_form, write, 8'b0, 6'(hop)};
    ring_send.push_back(word);
    word.data = address;
    ring_send.push_back(word);
    word.data = value[31:16];
    ring_send.push_back(word);
    word.data = value[15:0];
    ring_send.push_back(word);
    word.valid = 1'b0;
    word.data = '0;
    ring_send.push_back(word);
    ring_send.push_back(word);
  endtask

  task automatic ring_wait_frame(output bit [15:0] words [4], output bit received, input int limit = 400);
    realtime start;
    ring_wait_timed_frame(words, received, start, limit);
  endtask

  task automatic ring_wait_timed_frame(output bit [15:0] words [4], output bit received, output realtime start,
                                       input int limit = 400);
    int waited;
    waited = 0;
    received = 1'b0;
    start = 0.0;
    while (ring_received.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_received.size() != 0) begin
      bit [63:0] frame;
      frame = ring_received[0].words;
      start = ring_received[0].start;
      void'(ring_received.pop_front());
      words[0] = frame[63:48];
      words[1] = frame[47:32];
      words[2] = frame[31:16];
      words[3] = frame[15:0];
      received = 1'b1;
    end
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] value, output bit [15:0] words [4],
                             output bit received, input int limit = 400);
    int serve_edges;
    realtime start;
    serve_edges = reply_serve_edges(write, address, value);
    ring_frame_send(write, address, value, 0);
    ring_wait_timed_frame(words, received, start, limit);
    if (!received) begin
      fail($sformatf("no ring reply to a %s of register %02h", write ? "write" : "read", address));
    end else if (serve_edges > 0) begin
      check_reply_time(serve_edges, start, $sformatf("%s of register %02h", write ? "write" : "read", address));
    end else begin
      replies_untimed++;
    end
  endtask

  // clk edges to the core's answer, or 0 where the reply time is not fixed
  function automatic int reply_serve_edges(bit write, bit [15:0] address, bit [31:0] value);
    bit quiet;
    if (core_in_reset || ring_in_reset || bist_pending || address[15:8] != 8'd0) begin
      return 0;
    end
    if (address == REG_CONTROL && write && value[0]) begin
      return 0;
    end
    if ((address == REG_ENTRY || address == REG_FLAG_MAP) && !write) begin
      quiet = expected.size() == 0 && pending.size() == 0 && !offering && cycle - last_transfer_cycle >= QUIET_CYCLES;
      return quiet ? SERVE_MAINTENANCE_EDGES : 0;
    end
    return SERVE_REGISTER_EDGES;
  endfunction

  // first rising edge after time_ns, or -1
  function automatic longint edge_after(bit ring, realtime time_ns);
    longint rises;
    longint oldest;
    rises = ring ? ring_rises : clk_rises;
    oldest = rises > EDGE_HISTORY ? rises - EDGE_HISTORY : 0;
    if (rises == 0 || edge_time(ring, rises - 1) <= time_ns) begin
      return -1;
    end
    for (longint index = rises - 1; index > oldest; index--) begin
      if (edge_time(ring, index - 1) <= time_ns) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic realtime edge_time(bit ring, longint index);
    return ring ? ring_rise[index % EDGE_HISTORY] : clk_rise[index % EDGE_HISTORY];
  endfunction

  // A crossing that meets an edge of the other clock within 2 ps has no defined order, so such an
  // access is not timed.
  task automatic check_reply_time(int serve_edges, realtime reply_start, string what);
    longint raise;
    longint serve;
    longint answer;
    realtime raise_time;
    realtime answer_time;
    realtime expected_start;
    check_count++;
    raise = edge_after(1'b1, request_end_time);
    serve = raise < 0 ? -1 : edge_after(1'b0, edge_time(1'b1, raise));
    if (serve < 1 || serve + serve_edges - 1 >= clk_rises) begin
      fail($sformatf("%s: reply at %0.3f ns cannot be timed, its edges are not recorded", what, reply_start));
      return;
    end
    raise_time = edge_time(1'b1, raise);
    answer_time = edge_time(1'b0, serve + serve_edges - 1);
    answer = edge_after(1'b1, answer_time);
    if (answer < 1) begin
      fail($sformatf("%s: reply at %0.3f ns cannot be timed, its edges are not recorded", what, reply_start));
      return;
    end
    if (edge_time(1'b0, serve) - raise_time < 0.002 || raise_time - edge_time(1'b0, serve - 1) < 0.002
        || edge_time(1'b1, answer) - answer_time < 0.002 || answer_time - edge_time(1'b1, answer - 1) < 0.002) begin
      replies_untimed++;
      return;
    end
    replies_timed++;
    if (answer + 4 >= ring_rises) begin
      fail($sformatf("%s: reply starts at %0.3f ns, before the ring edge that the rule gives", what, reply_start));
      return;
    end
    expected_start = edge_time(1'b1, answer + 4);
    if (reply_start != expected_start) begin
      fail($sformatf("%s: reply starts at %0.3f ns, expected at %0.3f ns (%0.1f ring cycles late)", what,
                     reply_start, expected_start, (reply_start - expected_start) / ring_period_ns));
    end
  endtask

  // cycle (as cycle counts edges) of the clk edge at which the core answers the last request for
  // this bank, serve_edges edges from C1, or -1 while those edges are still to come
  function automatic longint answer_cycle(int serve_edges);
    longint raise;
    longint serve;
    raise = edge_after(1'b1, request_end_time);
    serve = raise < 0 ? -1 : edge_after(1'b0, edge_time(1'b1, raise));
    if (serve < 0 || serve + serve_edges > clk_rises) begin
      return -1;
    end
    return serve + serve_edges;
  endfunction

  task automatic check_reply_head(bit [15:0] words [4], bit write, bit [15:0] address, bit error, string what);
    bit [15:0] head;
    head = {1'b1, write, error, 13'b0};
    check_count++;
    if (words[0] !== head || words[1] !== address) begin
      fail($sformatf("%s: reply head %04h %04h, expected %04h %04h", what, words[0], words[1], head, address));
    end
  endtask

  // register read checked against the model
  task automatic check_register(bit [15:0] address, string what);
    bit [15:0] words [4];
    bit received;
    register_reply_t reply;
    ring_access(1'b0, address, '0, words, received);
    reply = model.register_read(address);
    if (verbose) begin
      $display("%0t %s: register %02h reads %04h %04h %04h %04h, model %08h error %0d", $realtime, what, address, words[0], words[1], words[2], words[3], reply.data, reply.error);
    end
    if (received) begin
      check_reply_head(words, 1'b0, address, reply.error, what);
      if (!reply.error && ((({words[2], words[3]} ^ reply.data) & reply.care) != '0)) begin
        fail($sformatf("%s: register %02h reads %08h, expected %08h (care %08h)", what, address, {words[2], words[3]}, reply.data, reply.care));
      end
    end
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value, output bit error);
    bit [15:0] words [4];
    bit received;
    ring_access(1'b0, address, '0, words, received);
    value = {words[2], words[3]};
    error = !received || words[0][13];
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] value, string what);
    bit [15:0] words [4];
    bit received;
    register_reply_t reply;
    ring_access(1'b1, address, value, words, received);
    reply = model.register_write(address, value);
    if (received) begin
      check_reply_head(words, 1'b1, address, reply.error, what);
      if (!reply.error && {words[2], words[3]} !== value) begin
        fail($sformatf("%s: write reply carries %08h instead of %08h", what, {words[2], words[3]}, value));
      end
    end
  endtask

  task automatic check_counters(string what);
    check_register(REG_CE_COUNT, {what, " CE_COUNT"});
    check_register(REG_UE_COUNT, {what, " UE_COUNT"});
    check_register(REG_TAG_CE_COUNT, {what, " TAG_CE_COUNT"});
    check_register(REG_TAG_UE_COUNT, {what, " TAG_UE_COUNT"});
    check_register(REG_REPLAY_COUNT, {what, " REPLAY_COUNT"});
    check_register(REG_LOST_LOW, {what, " LOST_LOW"});
    check_register(REG_LOST_HIGH, {what, " LOST_HIGH"});
    check_register(REG_STATUS, {what, " STATUS"});
  endtask

  task automatic check_flag_map(int set, string what);
    write_register(REG_MAP_SET, set, {what, " MAP_SET"});
    check_register(REG_FLAG_MAP, $sformatf("%s FLAG_MAP of set %0d", what, set));
  endtask

  task automatic check_entry(int set, int way, string what);
    write_register(REG_ENTRY_SEL, {way[2:0], set[5:0]}, {what, " ENTRY_SEL"});
    check_register(REG_ENTRY, $sformatf("%s ENTRY of set %0d way %0d", what, set, way));
  endtask

  // a ring request for BIST; traffic may be in flight, and the model applies BIST at the
  // first acceptance after a long req_ready gap, or at the reply
  task automatic ring_bist(string what);
    bit [15:0] words [4];
    bit received;
    bit refuse;
    // the model scans at once, so the traffic in flight must leave dirty bits and entries alone
    refuse = model.bist_scan();
    report_unspecified();
    bist_pending = !refuse;
    ring_access(1'b1, REG_CONTROL, 32'h1, words, received, 4000);
    if (received) begin
      check_reply_head(words, 1'b1, REG_CONTROL, refuse, what);
    end
    @(negedge clk);
    if (bist_pending) begin
      model.bist_start();
      bist_pending = 1'b0;
    end
  endtask

  // register reads during traffic, against the states between two requests of the window; the
  // window starts with the bench idle
  task automatic watch_start(bit [15:0] address);
    watch_on = 1'b1;
    watch_address = address;
    watch_values.delete();
    watch_values.push_back(model.register_read(address));
    watch_answered = answered_count;
  endtask

  // a state before the last response taken is too old, so the search starts after it
  task automatic check_watched(string what, int limit);
    bit [15:0] words [4];
    bit received;
    bit found;
    int earliest;
    earliest = int'(answered_count - watch_answered);
    ring_access(1'b0, watch_address, '0, words, received, limit);
    if (!received) begin
      return;
    end
    check_reply_head(words, 1'b0, watch_address, watch_values[0].error, what);
    found = 1'b0;
    for (int i = earliest; i < watch_values.size(); i++) begin
      if ((({words[2], words[3]} ^ watch_values[i].data) & watch_values[i].care) == '0) begin
        found = 1'b1;
      end
    end
    check_count++;
    if (!found) begin
      fail($sformatf("%s: register %02h reads %08h, which the model never held from request %0d to %0d of the window",
                     what, watch_address, {words[2], words[3]}, earliest, watch_values.size() - 1));
      for (int i = earliest; i < watch_values.size(); i++) begin
        $display("  state %0d: %08h (care %08h)", i, watch_values[i].data, watch_values[i].care);
      end
    end
  endtask

  task automatic wait_accepted(longint count);
    int waited;
    waited = 0;
    while (accepted_count < count && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (accepted_count < count) begin
      fail($sformatf("only %0d of %0d requests were taken", accepted_count, count));
    end
  endtask

  task automatic stream_start();
    stream_first_accept = -1;
    stream_first_response = -1;
    stream_last_response = -1;
    stream_responses = 0;
    stream_ready_cycles = 0;
    latency_sum = 0;
  endtask

  // responses of a stream must follow one another at the stated rate, its first latency aside, with
  // the 2% margin of the weak stream goal
  task automatic check_rate(string what, int count, real cycles_per_sector);
    longint span;
    longint bound;
    span = stream_last_response - stream_first_response;
    bound = longint'($floor((count - 1) * cycles_per_sector * 1.02));
    $display("%s: %0d responses over %0d cycles after the first, at most %0d allowed", what, stream_responses, span, bound);
    check_count++;
    if (stream_responses != count || span > bound) begin
      fail($sformatf("%s: %0d of %0d responses, %0d cycles from the first to the last where %0d are allowed",
                     what, stream_responses, count, span, bound));
    end
  endtask

  // resets

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_edge = 0;
    core_in_reset = 1'b1;
    wait_cycles(length);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic ring_reset_pulse(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_edge = 0;
    ring_in_reset = 1'b1;
    wait_ring_cycles(length);
    ring_rst_n = 1'b1;
    ring_reset_edge = -1;
    // ring_out_valid stays low until the second edge after the release
    repeat (2) begin
      @(posedge ring_clk);
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid rose before the second edge after ring reset");
      end
    end
    ring_in_reset = 1'b0;
    ring_frame.delete();
  endtask

  task automatic finish_bench();
    if (expected.size() != 0) begin
      fail($sformatf("%0d responses never came", expected.size()));
    end
    if (ring_received.size() != 0) begin
      fail($sformatf("%0d ring frames came that nothing asked for", ring_received.size()));
    end
    $display("checks %0d, requests %0d, responses %0d, errors %0d", check_count, accepted_count, answered_count, error_count);
    $display("register replies timed %0d, not timed %0d", replies_timed, replies_untimed);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // faults that BIST must see at power-on, by test
  task automatic setup_faults();
    case (test_name)
      "basic": begin
        make_disabled(7, 1);
        make_disabled(7, 4);
        make_disabled(7, 5);
        for (int way = 0; way < 4; way++) begin
          make_disabled(8, way);
        end
        for (int way = 0; way < 8; way++) begin
          make_disabled(9, way);
        end
        make_disabled(12, 2);
        make_disabled(12, 6);
        make_disabled(12, 7);
      end
      "ecc": begin
        for (int way = 0; way < 4; way++) begin
          make_weak(20, way, way, 3 - way);
        end
        plant_stuck(KIND_TAG, 0, 30, 32 * 2 + 4, 1'b1);
        plant_stuck(KIND_TAG, 0, 30, 32 * 2 + 22, 1'b0);
      end
      "hazards": begin
        for (int way = 0; way < 8; way++) begin
          make_weak(50, way, way % 4, (way + 1) % 4);
        end
      end
      "random": begin
        make_weak(17, 2, 0, 1);
        make_weak(17, 3, 2, 3);
        make_weak(49, 0, 1, 1);
        make_weak(49, 5, 3, 0);
        make_weak(1, 6, 2, 2);
        make_disabled(33, 6);
        make_disabled(33, 7);
        make_disabled(1, 4);
        plant_stuck(KIND_TAG, 0, 49, 32 * 1 + 0, 1'b1);
        plant_stuck(KIND_TAG, 0, 49, 32 * 1 + 30, 1'b1);
      end
      "stream": begin
        for (int set = 32; set < 40; set++) begin
          for (int way = 0; way < 8; way++) begin
            make_weak(set, way, (set + way) % 4, (set + way + 2) % 4);
          end
        end
      end
      "rmw_flagged": begin
        for (int set = 0; set < 16; set++) begin
          for (int way = 0; way < 8; way++) begin
            make_weak(set, way, way % 4, set % 4);
          end
        end
      end
      "core_reset": begin
        make_weak(6, 0, 0, 1);
        make_weak(6, 1, 2, 3);
      end
      "ring": begin
        make_weak(16, 0, 1, 2);
      end
      default: begin
      end
    endcase
  endtask

  function automatic bit [20:0] tag_in(int set, int way);
    return model.entry_tag[set][way];
  endfunction

  task automatic test_basic();
    int touch_order [4] = '{5, 2, 7, 0};
    int partly_disabled [3] = '{7, 8, 12};
    int same_set_fills = 32;
    real fill_rate;

    check_register(REG_ID, "ID");
    check_register(REG_STATUS, "STATUS after reset");
    check_register(REG_BIST_RESULT, "BIST_RESULT");
    check_flag_map(7, "three disabled ways");
    check_flag_map(9, "all ways disabled");

    // allocation fills the lowest invalid way first
    for (int i = 0; i < 8; i++) begin
      issue(OP_FILL, address_of(21'h1000 + i, 3, 0), random256(), '1, 0, ST_OK);
    end
    drain();
    for (int way = 0; way < 8; way++) begin
      if (model.match_of(3, 21'h1000 + way) != way) begin
        fail($sformatf("model allocated tag %0d of set 3 to way %0d", way, model.match_of(3, 21'h1000 + way)));
      end
    end

    // uncontended clean read hits, one in each tile
    for (int way = 0; way < 8; way++) begin
      issue(OP_READ, address_of(21'h1000 + way, 3, 0), '0, '1, 0, ST_OK, MEASURE_LATENCY);
      drain(4);
    end

    // pseudo-LRU in a full set: hits move it, misses and EVICTs leave it
    foreach (touch_order[i]) begin
      issue(OP_READ, address_of(21'h1000 + touch_order[i], 3, 0), '0, '1, 0, ST_OK);
    end
    issue(OP_READ, address_of(21'h1100, 3, 0), '0, '1, 0, ST_MISS);
    issue(OP_EVICT, address_of(21'h1003, 3, 0), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h1101, 3, 0), '0, '1, 0, ST_MISS);
    for (int i = 0; i < 12; i++) begin
      issue(OP_FILL, address_of(21'h1100 + i, 3, i % 2), random256(), '1, 0, ST_OK);
      issue(OP_READ, address_of(21'h1100 + random_below(i + 1), 3, random_below(2)));
    end
    drain();

    // pseudo-LRU with disabled ways: a side or pair without enabled ways is passed over
    foreach (partly_disabled[k]) begin
      int set;
      set = partly_disabled[k];
      for (int i = 0; i < 20; i++) begin
        issue(OP_FILL, address_of(21'h1200 + i, set, 0), random256(), '1, 0, ST_OK);
        issue(OP_READ, address_of(21'h1200 + random_below(i + 1), set, 0));
        issue(OP_READ, address_of(21'h1300 + i, set, 0), '0, '1, 0, ST_MISS);
      end
    end
    issue(OP_FILL, address_of(21'h1400, 9, 0), random256(), '1, 0, ST_ERROR);
    issue(OP_FILL, address_of(21'h1401, 9, 1), random256(), '1, 0, ST_ERROR);
    drain();

    // two misses name one dirty victim, then the fills (DR-1)
    fill_set(10, 21'h2000, 8);
    for (int i = 0; i < 8; i++) begin
      issue(OP_WRITE, address_of(21'h2000 + i, 10, i % 2), random256(), partial_mask(), 0, ST_OK);
    end
    drain();
    issue(OP_READ, address_of(21'h2100, 10, 0), '0, '1, 0, ST_MISS);
    issue(OP_READ, address_of(21'h2101, 10, 0), '0, '1, 0, ST_MISS);
    drain();
    begin
      int victim;
      victim = model.victim_of(10);
      issue(OP_EVICT, address_of(tag_in(10, victim), 10, 0), '0, '1, 0, ST_OK);
      issue(OP_EVICT, address_of(tag_in(10, victim), 10, 1), '0, '1, 0, ST_OK);
      issue(OP_FILL, address_of(21'h2100, 10, 0), random256(), '1, 0, ST_OK);
      issue(OP_FILL, address_of(21'h2101, 10, 0), random256(), '1, 0, ST_MISS);
      drain();
      victim = model.victim_of(10);
      issue(OP_EVICT, address_of(tag_in(10, victim), 10, 0), '0, '1, 0, ST_OK);
      issue(OP_EVICT, address_of(tag_in(10, victim), 10, 1), '0, '1, 0, ST_OK);
      issue(OP_FILL, address_of(21'h2101, 10, 0), random256(), '1, 0, ST_OK);
      issue(OP_READ, address_of(21'h2100, 10, 0), '0, '1, 0, ST_OK);
      issue(OP_READ, address_of(21'h2101, 10, 0), '0, '1, 0, ST_OK);
      drain();
    end

    // EVICT of sector 1, then READ and FILL of the same set back to back (DR-2)
    fill_set(11, 21'h3000, 3);
    drain();
    issue(OP_EVICT, address_of(21'h3001, 11, 1), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h3001, 11, 0), '0, '1, 0, ST_MISS);
    issue(OP_FILL, address_of(21'h3001, 11, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h3001, 11, 0), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h3001, 11, 1), '0, '1, 0, ST_MISS);
    issue(OP_EVICT, address_of(21'h3000, 11, 1), '0, '1, 0, ST_OK);
    issue(OP_FILL, address_of(21'h3005, 11, 1), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h3005, 11, 1), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h3000, 11, 0), '0, '1, 0, ST_MISS);
    drain();

    // sector-1 EVICT of a line whose sector 1 is invalid frees it (DR-14)
    issue(OP_FILL, address_of(21'h3100, 13, 0), random256(), '1, 0, ST_OK);
    issue(OP_WRITE, address_of(21'h3100, 13, 0), random256(), partial_mask(), 0, ST_OK);
    issue(OP_EVICT, address_of(21'h3100, 13, 1), '0, '1, 0, ST_MISS);
    issue(OP_READ, address_of(21'h3100, 13, 0), '0, '1, 0, ST_MISS);
    issue(OP_EVICT, address_of(21'h3100, 13, 1), '0, '1, 0, ST_MISS);
    issue(OP_FILL, address_of(21'h3101, 13, 1), random256(), '1, 0, ST_OK);
    drain();

    // WRITE, FILL and EVICT on hits and misses
    issue(OP_WRITE, address_of(21'h3200, 14, 0), random256(), '1, 0, ST_MISS);
    issue(OP_READ, address_of(21'h3200, 14, 0), '0, '1, 0, ST_MISS);
    issue(OP_FILL, address_of(21'h3200, 14, 0), random256(), '1, 0, ST_OK);
    issue(OP_WRITE, address_of(21'h3200, 14, 1), random256(), '1, 0, ST_MISS);
    issue(OP_FILL, address_of(21'h3200, 14, 1), random256(), '1, 0, ST_OK);
    issue(OP_WRITE, address_of(21'h3200, 14, 1), random256(), partial_mask(), 0, ST_OK);
    issue(OP_WRITE, address_of(21'h3200, 14, 0), random256(), '1, 0, ST_OK);
    issue(OP_WRITE, address_of(21'h3200, 14, 0), random256(), '0, 0, ST_OK);
    issue(OP_READ, address_of(21'h3200, 14, 0), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h3200, 14, 1), '0, '1, 0, ST_OK);
    issue(OP_FILL, address_of(21'h3200, 14, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h3200, 14, 0), '0, '1, 0, ST_OK);
    issue(OP_EVICT, address_of(21'h3200, 14, 0), '0, '1, 0, ST_OK);
    issue(OP_EVICT, address_of(21'h3201, 14, 0), '0, '1, 0, ST_MISS);
    for (int i = 1; i < 9; i++) begin
      issue(OP_FILL, address_of(21'h3200 + i, 14, 1), random256(), '1, 0);
    end
    issue(OP_READ, address_of(21'h3209, 14, 0), '0, '1, 0, ST_MISS);
    drain();

    // FILLs that allocate in one set, back to back (DR-23)
    stream_start();
    for (int i = 0; i < same_set_fills; i++) begin
      issue(OP_FILL, address_of(21'h3300 + i, 16, i % 2), random256(), '1, 0, ST_OK, MEASURE_STREAM);
    end
    drain();
    if (stream_responses != same_set_fills) begin
      fail($sformatf("same-set FILLs: %0d of %0d responses", stream_responses, same_set_fills));
    end
    fill_rate = real'(stream_last_response - stream_first_response) / (same_set_fills - 1);
    $display("FIGURE same_set_fill_cycles_per_request %0.2f", fill_rate);
    ready_mode = 1;
    ready_percent = 30;
    for (int i = 0; i < 16; i++) begin
      issue(OP_FILL, address_of(21'h3380 + i, 16, i % 2), random256(), '1, 0, ST_OK);
    end
    drain();
    ready_mode = 0;
    for (int i = 8; i < 16; i++) begin
      issue(OP_READ, address_of(21'h3380 + i, 16, i % 2), '0, '1, 0, ST_OK);
    end
    drain();

    // pseudo-LRU of every set: a read of the victim moves the victim elsewhere
    for (int set = 0; set < 64; set++) begin
      if (!model.any_enabled(set, 0, 8)) begin
        continue;
      end
      for (int i = 0; i < 8; i++) begin
        issue(OP_FILL, address_of(21'h3400 + i, set, 0), random256());
      end
      drain(0);
      for (int round = 0; round < 2; round++) begin
        int way;
        way = model.victim_of(set);
        if (model.entry_valid0[set][way]) begin
          issue(OP_READ, address_of(tag_in(set, way), set, 0), '0, '1, 0, ST_OK);
        end
        issue(OP_READ, address_of(21'h3480 + round, set, 0), '0, '1, 0, ST_MISS);
        drain(0);
      end
    end

    check_counters("basic");
  endtask

  task automatic test_ecc();
    bit [15:0] counter_registers [5] = '{REG_CE_COUNT, REG_UE_COUNT, REG_TAG_CE_COUNT, REG_TAG_UE_COUNT, REG_REPLAY_COUNT};
    bit [255:0] value;
    int way;
    int dirty_sets [2] = '{4, 12};
    int one_root_pattern [4] = '{0, 6, 9, 31};
    int two_root_pattern [4] = '{0, 1, 2, 13};

    fill_set(21, 21'h4000, 8);
    fill_set(20, 21'h4100, 8);
    drain();

    // dirty lines in sets that no retirement below touches
    foreach (dirty_sets[k]) begin
      fill_set(dirty_sets[k], 21'h4700 + 21'h10 * k, 8);
      for (int i = 0; i < 8; i++) begin
        issue(OP_WRITE, address_of(21'h4700 + 21'h10 * k + i, dirty_sets[k], i % 2), random256(), (i % 3 == 0) ? '1 : partial_mask(), 0, ST_OK);
      end
    end
    drain();

    // single error on a clean line stays until the sector is written
    plant_flip(KIND_DATA, tile_of(0), row_of(0, 21, 0), 17);
    issue(OP_READ, address_of(21'h4000, 21, 0), '0, '1, 0, ST_CORRECTED);
    issue(OP_READ, address_of(21'h4000, 21, 0), '0, '1, 0, ST_CORRECTED);
    issue(OP_WRITE, address_of(21'h4000, 21, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4000, 21, 0), '0, '1, 0, ST_OK);
    drain();

    // double error replayed through BCH
    plant_flip(KIND_DATA, tile_of(1), row_of(1, 21, 0), 64 + 3);
    plant_flip(KIND_DATA, tile_of(1), row_of(1, 21, 0), 64 + 50);
    issue(OP_READ, address_of(21'h4001, 21, 0), '0, '1, 0, ST_CORRECTED);
    drain();

    // single errors in two words need no replay
    plant_flip(KIND_DATA, tile_of(1), row_of(1, 21, 1), 8);
    plant_flip(KIND_DATA, tile_of(1), row_of(1, 21, 1), 64 * 3 + 63);
    issue(OP_READ, address_of(21'h4001, 21, 1), '0, '1, 0, ST_CORRECTED);
    drain();

    // errors in check bits alone: a single one is a correction, a double one replays to a clean word
    plant_flip(KIND_SECDED, tile_of(5), row_of(5, 21, 0), 8 + 3);
    issue(OP_READ, address_of(21'h4005, 21, 0), '0, '1, 0, ST_CORRECTED);
    drain();
    plant_flip(KIND_SECDED, tile_of(5), row_of(5, 21, 0), 8 + 6);
    issue(OP_READ, address_of(21'h4005, 21, 0), '0, '1, 0, ST_OK);
    issue(OP_WRITE, address_of(21'h4005, 21, 0), random256(), '1, 0, ST_OK);
    drain();
    plant_flip(KIND_BCH, tile_of(3), row_of(3, 20, 0), 15 * 2 + 14);
    issue(OP_READ, address_of(21'h4103, 20, 0), '0, '1, 0, ST_CORRECTED);
    drain();
    plant_flip(KIND_BCH, tile_of(3), row_of(3, 20, 0), 15 * 2 + 3);
    issue(OP_READ, address_of(21'h4103, 20, 0), '0, '1, 0, ST_CORRECTED);
    drain();

    // a double error that BCH finds to be a triple
    plant_flip(KIND_DATA, tile_of(2), row_of(2, 21, 0), 128 + 1);
    plant_flip(KIND_DATA, tile_of(2), row_of(2, 21, 0), 128 + 2);
    plant_flip(KIND_BCH, tile_of(2), row_of(2, 21, 0), 15 * 2 + 4);
    issue(OP_READ, address_of(21'h4003, 21, 0), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4002, 21, 0), '0, '1, 0, ST_ERROR);
    issue(OP_READ, address_of(21'h40F0, 21, 0), '0, '1, 0, ST_MISS);
    issue(OP_EVICT, address_of(21'h4002, 21, 0), '0, '1, 0, ST_ERROR);
    issue(OP_WRITE, address_of(21'h4002, 21, 0), random256(), partial_mask(), 0, ST_ERROR);
    drain();
    check_entry(21, 2, "partial write that met an uncorrectable word");
    issue(OP_READ, address_of(21'h4002, 21, 0), '0, '1, 0, ST_ERROR);
    issue(OP_WRITE, address_of(21'h4002, 21, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4002, 21, 0), '0, '1, 0, ST_OK);
    drain();

    // a partial write that meets a double error merges after the replay
    plant_flip(KIND_DATA, tile_of(3), row_of(3, 21, 1), 192 + 7);
    plant_flip(KIND_DATA, tile_of(3), row_of(3, 21, 1), 192 + 8);
    issue(OP_WRITE, address_of(21'h4003, 21, 1), random256(), partial_mask(), 0, ST_CORRECTED);
    issue(OP_READ, address_of(21'h4003, 21, 1), '0, '1, 0, ST_OK);
    drain();

    // weak line: the stuck bit, then one and two soft errors in the same word
    value = random256();
    value[5] = 1'b0;
    issue(OP_FILL, address_of(21'h4100, 20, 0), value, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4100, 20, 0), '0, '1, 0, ST_CORRECTED);
    drain();
    plant_flip(KIND_DATA, tile_of(0), row_of(0, 20, 0), 33);
    issue(OP_READ, address_of(21'h4100, 20, 0), '0, '1, 0, ST_CORRECTED);
    drain();
    plant_flip(KIND_BCH, tile_of(0), row_of(0, 20, 0), 9);
    issue(OP_READ, address_of(21'h4105, 20, 0), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4100, 20, 0), '0, '1, 0, ST_ERROR);
    issue(OP_READ, address_of(21'h41F0, 20, 0), '0, '1, 0, ST_MISS);
    issue(OP_READ, address_of(21'h4106, 20, 0), '0, '1, 0, ST_OK);
    issue(OP_WRITE, address_of(21'h4100, 20, 0), random256(), partial_mask(), 0, ST_ERROR);
    issue(OP_READ, address_of(21'h41F1, 20, 0), '0, '1, 0, ST_MISS);
    drain();
    check_entry(20, 0, "partial write to a weak line that met an uncorrectable word");
    issue(OP_FILL, address_of(21'h4100, 20, 0), value, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4100, 20, 0), '0, '1, 0, ST_CORRECTED);
    drain();

    // partial writes to weak lines that meet errors
    plant_flip(KIND_DATA, tile_of(1), row_of(1, 20, 0), 64 + 11);
    issue(OP_WRITE, address_of(21'h4101, 20, 0), random256(), partial_mask(), 0, ST_CORRECTED);
    issue(OP_READ, address_of(21'h4101, 20, 0), '0, '1, 0);
    issue(OP_WRITE, address_of(21'h4102, 20, 1), random256(), partial_mask(), 0);
    issue(OP_READ, address_of(21'h4102, 20, 1), '0, '1, 0);
    drain();

    // a write to a sector whose read waits for a replay, in the next cycle (DR-3)
    plant_flip(KIND_DATA, tile_of(4), row_of(4, 21, 0), 20);
    plant_flip(KIND_DATA, tile_of(4), row_of(4, 21, 0), 21);
    issue(OP_READ, address_of(21'h4004, 21, 0), '0, '1, 0, ST_CORRECTED);
    issue(OP_WRITE, address_of(21'h4004, 21, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4004, 21, 0), '0, '1, 0, ST_OK);
    drain();
    plant_flip(KIND_DATA, tile_of(5), row_of(5, 21, 1), 64 * 2 + 30);
    plant_flip(KIND_SECDED, tile_of(5), row_of(5, 21, 1), 8 * 2 + 6);
    issue(OP_READ, address_of(21'h4005, 21, 1), '0, '1, 0, ST_CORRECTED);
    issue(OP_FILL, address_of(21'h4005, 21, 1), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4005, 21, 1), '0, '1, 0, ST_OK);
    drain();
    plant_flip(KIND_DATA, tile_of(6), row_of(6, 21, 1), 64 + 1);
    plant_flip(KIND_DATA, tile_of(6), row_of(6, 21, 1), 64 + 60);
    issue(OP_READ, address_of(21'h4006, 21, 1), '0, '1, 0, ST_CORRECTED);
    issue(OP_EVICT, address_of(21'h4006, 21, 1), '0, '1, 0, ST_CORRECTED);
    issue(OP_READ, address_of(21'h4006, 21, 1), '0, '1, 0, ST_MISS);
    drain();
    plant_flip(KIND_DATA, tile_of(7), row_of(7, 21, 0), 250);
    plant_flip(KIND_DATA, tile_of(7), row_of(7, 21, 0), 251);
    issue(OP_READ, address_of(21'h4007, 21, 0), '0, '1, 0, ST_CORRECTED);
    issue(OP_WRITE, address_of(21'h4007, 21, 0), random256(), partial_mask(), 0, ST_CORRECTED);
    issue(OP_READ, address_of(21'h4007, 21, 0), '0, '1, 0, ST_OK);
    drain();
    check_counters("data errors");

    // an ERROR met with nothing else in flight leaves pseudo-LRU and dirty as they were
    fill_set(26, 21'h4600, 8);
    drain();
    way = model.victim_of(26);
    plant_flip(KIND_DATA, tile_of(way), row_of(way, 26, 0), 64 + 20);
    plant_flip(KIND_DATA, tile_of(way), row_of(way, 26, 0), 64 + 45);
    plant_flip(KIND_BCH, tile_of(way), row_of(way, 26, 0), 15 + 6);
    issue(OP_READ, address_of(tag_in(26, way), 26, 0), '0, '1, 0, ST_ERROR);
    drain();
    issue(OP_READ, address_of(21'h46F0, 26, 0), '0, '1, 0, ST_MISS);
    drain();
    issue(OP_WRITE, address_of(tag_in(26, way), 26, 0), random256(), partial_mask(), 0, ST_ERROR);
    drain();
    issue(OP_READ, address_of(21'h46F1, 26, 1), '0, '1, 0, ST_MISS);
    drain();
    check_entry(26, way, "line after an ERROR alone");
    issue(OP_WRITE, address_of(tag_in(26, way), 26, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(tag_in(26, way), 26, 0), '0, '1, 0, ST_OK);
    drain();

    // four errors in a weak word: data bits 0, 6, 9 and 31 lie two bits from a codeword of the
    // unshortened code that differs at positions 34 and 78, so only one locator root falls in the
    // word and it must be reported uncorrectable. the pattern goes to a different word of each
    // line so that every lane decodes it.
    for (int w = 0; w < 4; w++) begin
      foreach (one_root_pattern[i]) begin
        plant_flip(KIND_DATA, tile_of(w), row_of(w, 20, 0), 64 * ((w + 1) % 4) + one_root_pattern[i]);
      end
    end
    for (int w = 0; w < 4; w++) begin
      issue(OP_READ, address_of(tag_in(20, w), 20, 0), '0, '1, 0, ST_ERROR);
    end
    drain();

    // four errors two bits from another codeword are miscorrected to it
    foreach (two_root_pattern[i]) begin
      plant_flip(KIND_DATA, tile_of(3), row_of(3, 20, 1), 64 * 2 + two_root_pattern[i]);
    end
    issue(OP_READ, address_of(tag_in(20, 3), 20, 1), '0, '1, 0, ST_CORRECTED);
    drain();
    for (int w = 0; w < 4; w++) begin
      issue(OP_WRITE, address_of(tag_in(20, w), 20, 0), random256(), '1, 0, ST_OK);
    end
    issue(OP_WRITE, address_of(tag_in(20, 3), 20, 1), random256(), '1, 0, ST_OK);
    for (int w = 0; w < 4; w++) begin
      issue(OP_READ, address_of(tag_in(20, w), 20, 0));
    end
    drain();

    // single errors in tag entries are corrected and written back by the lookup
    fill_set(22, 21'h4200, 3);
    drain();
    plant_flip(KIND_TAG, 0, 22, 32 * 1 + 7);
    check_entry(22, 1, "single tag error");
    check_flag_map(22, "single tag error");
    issue(OP_READ, address_of(21'h4201, 22, 0), '0, '1, 0, ST_OK);
    drain();
    check_register(REG_TAG_CE_COUNT, "tag single error");
    plant_flip(KIND_TAG, 0, 22, 32 * 2 + 28);
    issue(OP_READ, address_of(21'h4200, 22, 1), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4202, 22, 0), '0, '1, 0, ST_OK);
    issue(OP_FILL, address_of(21'h4210, 22, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4202, 22, 1), '0, '1, 0, ST_OK);
    drain();
    check_register(REG_TAG_CE_COUNT, "tag single errors written back");
    check_entry(22, 1, "tag written back");

    // a second flip after a corrected lookup leaves one error, so the line still hits (DR-24)
    fill_set(23, 21'h4300, 3);
    drain();
    plant_flip(KIND_TAG, 0, 23, 32 * 0 + 4);
    issue(OP_READ, address_of(21'h4301, 23, 0), '0, '1, 0, ST_OK);
    drain();
    check_entry(23, 0, "entry scrubbed by a lookup");
    plant_flip(KIND_TAG, 0, 23, 32 * 0 + 15);
    issue(OP_READ, address_of(21'h4300, 23, 1), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4302, 23, 0), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h4300, 23, 0), '0, '1, 0, ST_OK);
    drain();
    check_register(REG_TAG_CE_COUNT, "second flip after a scrub");
    check_register(REG_TAG_UE_COUNT, "second flip after a scrub");
    check_register(REG_LOST_LOW, "second flip after a scrub");

    // a sector-1 EVICT that answers ERROR still clears the line (DR-25)
    fill_set(24, 21'h4400, 3);
    issue(OP_WRITE, address_of(21'h4400, 24, 0), random256(), partial_mask(), 0, ST_OK);
    drain();
    plant_flip(KIND_DATA, tile_of(0), row_of(0, 24, 1), 64 + 12);
    plant_flip(KIND_DATA, tile_of(0), row_of(0, 24, 1), 64 + 40);
    plant_flip(KIND_BCH, tile_of(0), row_of(0, 24, 1), 15 + 2);
    issue(OP_EVICT, address_of(21'h4400, 24, 1), '0, '1, 0, ST_ERROR);
    issue(OP_READ, address_of(21'h4400, 24, 0), '0, '1, 0, ST_MISS);
    drain();
    check_entry(24, 0, "sector-1 EVICT of an uncorrectable word");
    issue(OP_FILL, address_of(21'h4410, 24, 0), random256(), '1, 0, ST_OK);
    issue(OP_WRITE, address_of(21'h4410, 24, 0), random256(), '1, 0, ST_OK);
    drain();
    plant_flip(KIND_TAG, 0, 24, 32 * 1 + 9);
    plant_flip(KIND_TAG, 0, 24, 32 * 1 + 24);
    issue(OP_READ, address_of(21'h4401, 24, 0), '0, '1, 0, ST_ERROR);
    issue(OP_EVICT, address_of(21'h4410, 24, 1), '0, '1, 0, ST_ERROR);
    drain();
    check_entry(24, 0, "sector-1 EVICT in a lost set");
    write_register(REG_LOST_LOW, 32'h0100_0000, "LOST_LOW clear");
    issue(OP_READ, address_of(21'h4410, 24, 0), '0, '1, 0, ST_MISS);
    issue(OP_READ, address_of(21'h4402, 24, 1), '0, '1, 0, ST_OK);
    drain();
    check_counters("sector-1 EVICT with ERROR");

    // double error in a dirty line's entry: ERROR for every miss until LOST is cleared (DR-8)
    fill_set(40, 21'h5000, 2);
    issue(OP_WRITE, address_of(21'h5000, 40, 1), random256(), partial_mask(), 0, ST_OK);
    drain();
    way = model.match_of(40, 21'h5000);
    plant_flip(KIND_TAG, 0, 40, 32 * way + 2);
    plant_flip(KIND_TAG, 0, 40, 32 * way + 23);
    check_flag_map(40, "uncorrectable entry");
    check_entry(40, way, "uncorrectable entry");
    issue(OP_READ, address_of(21'h5000, 40, 1), '0, '1, 0, ST_ERROR);
    issue(OP_READ, address_of(21'h5002, 40, 0), '0, '1, 0, ST_ERROR);
    issue(OP_FILL, address_of(21'h5002, 40, 0), random256(), '1, 0, ST_ERROR);
    issue(OP_WRITE, address_of(21'h5002, 40, 0), random256(), '1, 0, ST_ERROR);
    issue(OP_EVICT, address_of(21'h5002, 40, 0), '0, '1, 0, ST_ERROR);
    issue(OP_READ, address_of(21'h5001, 40, 0), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h5001, 40, 1), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h5000, 40, 0), '0, '1, 0, ST_ERROR);
    drain();
    check_counters("retired entry");
    check_entry(40, way, "retired entry");
    check_flag_map(40, "retired entry");
    write_register(REG_LOST_HIGH, 32'h0000_0100, "LOST_HIGH clear");
    check_register(REG_STATUS, "lost cleared");
    issue(OP_READ, address_of(21'h5002, 40, 0), '0, '1, 0, ST_MISS);
    issue(OP_FILL, address_of(21'h5002, 40, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h5000, 40, 0), '0, '1, 0, ST_MISS);
    for (int i = 3; i < 12; i++) begin
      issue(OP_FILL, address_of(21'h5000 + i, 40, 0), random256(), '1, 0, ST_OK);
    end
    drain();

    // an entry retired by a request for another address (DR-13)
    fill_set(5, 21'h5100, 2);
    issue(OP_WRITE, address_of(21'h5100, 5, 0), random256(), '1, 0, ST_OK);
    drain();
    way = model.match_of(5, 21'h5100);
    plant_flip(KIND_TAG, 0, 5, 32 * way + 13);
    plant_flip(KIND_TAG, 0, 5, 32 * way + 31);
    issue(OP_READ, address_of(21'h5105, 5, 0), '0, '1, 0, ST_ERROR);
    issue(OP_READ, address_of(21'h5100, 5, 0), '0, '1, 0, ST_ERROR);
    drain();
    check_register(REG_LOST_LOW, "lost by another address");
    write_register(REG_CONTROL, 32'h2, "CLEAR_LOST");
    check_register(REG_LOST_LOW, "CLEAR_LOST");
    issue(OP_READ, address_of(21'h5100, 5, 0), '0, '1, 0, ST_MISS);
    drain();

    // the retirements above left the dirty bits of other sets alone
    foreach (dirty_sets[k]) begin
      for (int w = 0; w < 8; w++) begin
        check_entry(dirty_sets[k], w, "dirty line beside retirements");
      end
      issue(OP_READ, address_of(21'h47F0, dirty_sets[k], 0), '0, '1, 0, ST_MISS);
      issue(OP_FILL, address_of(21'h47F0, dirty_sets[k], 0), random256(), '1, 0, ST_MISS);
    end
    drain();

    // two stuck bits in one entry cost that way only (DR-15)
    check_flag_map(30, "entry with two stuck bits");
    check_entry(30, 2, "entry with two stuck bits");
    for (int i = 0; i < 11; i++) begin
      issue(OP_FILL, address_of(21'h5200 + i, 30, i % 2), random256(), '1, 0, ST_OK);
      issue(OP_READ, address_of(21'h5300 + i, 30, 0), '0, '1, 0, ST_MISS);
    end
    drain();
    for (int i = 4; i < 11; i++) begin
      issue(OP_READ, address_of(21'h5200 + i, 30, i % 2));
    end
    drain();
    check_counters("ecc");

    // counters clear on a write
    foreach (counter_registers[i]) begin
      write_register(counter_registers[i], 32'hFFFF_FFFF, "counter clear");
      check_register(counter_registers[i], "counter cleared");
    end

    saturate_counters();
  endtask

  // reads that alternate between two addresses, drained every 4096
  task automatic saturation_reads(bit [39:0] first, bit [39:0] second, int status, int count);
    for (int done = 0; done < count; done += 4096) begin
      for (int i = done; i < count && i < done + 4096; i++) begin
        issue(OP_READ, (i % 2) ? second : first, '0, '1, 0, status);
      end
      drain(0);
    end
  endtask

  function automatic int counter_value(bit [15:0] address);
    case (address)
      REG_CE_COUNT: return model.ce_count;
      REG_UE_COUNT: return model.ue_count;
      REG_TAG_CE_COUNT: return model.tag_ce_count;
      REG_TAG_UE_COUNT: return model.tag_ue_count;
      default: return model.replay_count;
    endcase
  endfunction

  // a counter at 65535 with the other four below, read with STATUS, then cleared
  task automatic check_saturated(bit [15:0] address);
    bit [15:0] counters [5] = '{REG_CE_COUNT, REG_UE_COUNT, REG_TAG_CE_COUNT, REG_TAG_UE_COUNT, REG_REPLAY_COUNT};
    int saturated;
    saturated = 0;
    foreach (counters[i]) begin
      saturated += (counter_value(counters[i]) == COUNTER_MAX);
    end
    if (saturated != 1 || counter_value(address) != COUNTER_MAX) begin
      fail($sformatf("register %02h is not the only counter at 65535", address));
    end
    check_counters($sformatf("register %02h saturated", address));
  endtask

  task automatic clear_saturated(bit [15:0] address);
    write_register(address, 32'h0, "saturated counter clear");
    check_register(REG_STATUS, $sformatf("STATUS after register %02h is cleared", address));
  endtask

  // Every read of way 2 in sets 50 and 52 is replayed and uncorrectable, and its lookup corrects a
  // stuck bit in the entry of way 6, so it counts in UE_COUNT, REPLAY_COUNT and TAG_CE_COUNT. The
  // two sets alternate, because a lookup right behind one of its own set takes the row that the
  // one ahead writes and so sees no error. TAG_UE_COUNT cannot reach 65535 here, because at most
  // 512 entries retire between two BISTs.
  task automatic saturate_counters();
    bit [15:0] order [3] = '{REG_UE_COUNT, REG_REPLAY_COUNT, REG_TAG_CE_COUNT};
    int error_sets [2] = '{50, 52};
    bit [39:0] error_address [2];
    bit [39:0] corrected_address;
    realtime start;

    foreach (error_sets[k]) begin
      fill_set(error_sets[k], 21'h5800 + 21'h10 * k, 8);
    end
    fill_set(51, 21'h5900, 8);
    drain();
    foreach (error_sets[k]) begin
      int set;
      set = error_sets[k];
      plant_flip(KIND_DATA, tile_of(2), row_of(2, set, 0), 64 + 5);
      plant_flip(KIND_DATA, tile_of(2), row_of(2, set, 0), 64 + 44);
      plant_flip(KIND_BCH, tile_of(2), row_of(2, set, 0), 15 + 9);
      plant_stuck(KIND_TAG, 0, set, 32 * 6 + 3, ~model.entry_tag[set][6][3]);
      error_address[k] = address_of(tag_in(set, 2), set, 0);
    end
    plant_flip(KIND_DATA, tile_of(1), row_of(1, 51, 0), 77);
    corrected_address = address_of(tag_in(51, 1), 51, 0);
    check_register(REG_STATUS, "STATUS before saturation");
    start = $realtime;

    // cleared two reads apart, so that each reaches 65535 while the others are below
    foreach (order[k]) begin
      write_register(order[k], 32'h0, "staggered clear");
      saturation_reads(error_address[0], error_address[1], ST_ERROR, 2);
    end
    foreach (order[k]) begin
      saturation_reads(error_address[0], error_address[1], ST_ERROR, COUNTER_MAX - counter_value(order[k]));
      check_saturated(order[k]);

      // one more holds the count, and sets UE_PENDING again
      if (order[k] == REG_UE_COUNT) begin
        saturation_reads(error_address[0], error_address[1], ST_ERROR, 1);
        check_counters("UE_COUNT held at 65535");
      end
      clear_saturated(order[k]);
    end

    write_register(REG_CE_COUNT, 32'h0, "CE_COUNT clear");
    saturation_reads(corrected_address, corrected_address, ST_CORRECTED, COUNTER_MAX);
    check_saturated(REG_CE_COUNT);
    clear_saturated(REG_CE_COUNT);
    $display("counters saturated in %0.1f us", ($realtime - start) / 1000.0);
  endtask

  // a random request over a small pool of addresses, as a slice controller might send
  task automatic issue_random(int sets [], int tags, bit [20:0] tag_base, int gap_percent);
    int set;
    bit [20:0] tag;
    int sector;
    int choice;
    int gap;
    set = sets[random_below(sets.size())];
    tag = tag_base + random_below(tags);
    sector = random_below(2);
    choice = random_below(100);
    gap = (random_below(100) < gap_percent) ? 1 + random_below(4) : 0;
    if (choice < 38) begin
      issue(OP_READ, address_of(tag, set, sector), '0, '1, gap);
    end else if (choice < 62) begin
      issue(OP_WRITE, address_of(tag, set, sector), random256(), (random_below(3) == 0) ? '1 : partial_mask(), gap);
    end else if (choice < 88) begin
      issue(OP_FILL, address_of(tag, set, sector), random256(), '1, gap);
    end else begin
      issue(OP_EVICT, address_of(tag, set, sector), '0, '1, gap);
    end
  endtask

  // a soft error in a valid sector of the pool, kept within what both codes correct
  task automatic plant_random_flip(int sets []);
    for (int attempt = 0; attempt < 20; attempt++) begin
      int set;
      int way;
      int sector;
      int word;
      int kind;
      int bit_index;
      int tile;
      int row;
      set = sets[random_below(sets.size())];
      way = random_below(8);
      sector = random_below(2);
      word = random_below(4);
      tile = tile_of(way);
      row = row_of(way, set, sector);
      if (!model.way_enabled(set, way) || !(sector ? model.entry_valid1[set][way] : model.entry_valid0[set][way])) begin
        continue;
      end
      if (model.secded_errors(tile, row, word) >= 2 || model.bch_errors(tile, row, word) >= 2) begin
        continue;
      end
      kind = random_below(8);
      if (kind == 6 && model.entry_flag[set][way] == FLAG_CLEAN) begin
        plant_flip(KIND_SECDED, tile, row, 8 * word + random_below(8));
      end else if (kind == 7) begin
        plant_flip(KIND_BCH, tile, row, 15 * word + random_below(15));
      end else begin
        bit_index = 64 * word + random_below(64);
        if (model.data_stuck_mask[tile][row][bit_index]) begin
          continue;
        end
        plant_flip(KIND_DATA, tile, row, bit_index);
      end
      return;
    end
  endtask

  task automatic test_hazards();
    int pool [3] = '{50, 51, 52};
    bit [39:0] address;

    fill_set(50, 21'h6000, 8);
    fill_set(51, 21'h6100, 8);
    fill_set(52, 21'h6200, 8);
    drain();

    // one sector, back to back, clean and weak
    foreach (pool[k]) begin
      int set;
      set = pool[k];
      address = address_of(21'h6000 + 21'h100 * k + 3, set, 1);
      issue(OP_WRITE, address, random256(), partial_mask());
      issue(OP_READ, address);
      issue(OP_WRITE, address, random256(), partial_mask());
      issue(OP_WRITE, address, random256(), partial_mask());
      issue(OP_READ, address);
      issue(OP_WRITE, address, random256(), '1);
      issue(OP_READ, address);
      issue(OP_FILL, address, random256());
      issue(OP_WRITE, address, random256(), partial_mask());
      issue(OP_EVICT, address);
      issue(OP_READ, address, '0, '1, 0, ST_MISS);
      issue(OP_FILL, address, random256(), '1, 0, ST_OK);
      issue(OP_READ, address);
    end
    drain();

    // one set: tag writes and the reads behind them
    issue(OP_FILL, address_of(21'h6220, 52, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h6220, 52, 0), '0, '1, 0, ST_OK);
    issue(OP_WRITE, address_of(21'h6220, 52, 0), random256(), '1, 0, ST_OK);
    issue(OP_FILL, address_of(21'h6221, 52, 0), random256());
    issue(OP_EVICT, address_of(21'h6201, 52, 1));
    issue(OP_READ, address_of(21'h6201, 52, 0), '0, '1, 0, ST_MISS);
    issue(OP_FILL, address_of(21'h6201, 52, 0), random256());
    issue(OP_READ, address_of(21'h6201, 52, 0));
    issue(OP_FILL, address_of(21'h6222, 52, 1), random256());
    issue(OP_READ, address_of(21'h6222, 52, 1));
    drain();

    // one tile: partial writes book its port while other rows are read (DR-12)
    for (int i = 0; i < 24; i++) begin
      int way;
      way = (i % 2) ? 1 : 0;
      issue(OP_WRITE, address_of(tag_in(51, way), 51, i % 2), random256(), partial_mask());
      issue(OP_READ, address_of(tag_in(52, 1 - way), 52, (i / 2) % 2));
      issue(OP_READ, address_of(tag_in(51, way), 51, i % 2));
      if (i % 3 == 0) begin
        issue(OP_WRITE, address_of(tag_in(50, way), 50, 0), random256(), partial_mask());
        issue(OP_READ, address_of(tag_in(50, 1 - way), 50, 0));
      end
    end
    drain();

    // partial writes to weak sectors, then reads of the same tile (DR-4)
    for (int i = 0; i < 32; i++) begin
      int way;
      way = random_below(8);
      issue(OP_WRITE, address_of(tag_in(50, way), 50, i % 2), random256(), partial_mask());
      issue(OP_READ, address_of(tag_in(50, way ^ 1), 50, i % 2));
      issue(OP_READ, address_of(tag_in(50, way), 50, i % 2));
      issue(OP_READ, address_of(tag_in(51, way), 51, 0));
    end
    drain();

    // the BCH unit: weak reads, replays and clean reads in one stream
    plant_flip(KIND_DATA, tile_of(2), row_of(2, 51, 0), 70);
    plant_flip(KIND_DATA, tile_of(2), row_of(2, 51, 0), 71);
    plant_flip(KIND_DATA, tile_of(5), row_of(5, 52, 1), 3);
    plant_flip(KIND_SECDED, tile_of(5), row_of(5, 52, 1), 4);
    plant_flip(KIND_DATA, tile_of(6), row_of(6, 50, 0), 200);
    for (int i = 0; i < 8; i++) begin
      issue(OP_READ, address_of(tag_in(50, i), 50, 0));
      issue(OP_READ, address_of(tag_in(51, 2), 51, 0));
      issue(OP_READ, address_of(tag_in(50, 7 - i), 50, 1));
      issue(OP_READ, address_of(tag_in(52, i), 52, 0));
      issue(OP_READ, address_of(tag_in(52, 5), 52, 1));
    end
    drain();

    // a replay meets younger writes to its sector (DR-3)
    plant_flip(KIND_DATA, tile_of(4), row_of(4, 51, 0), 10);
    plant_flip(KIND_DATA, tile_of(4), row_of(4, 51, 0), 11);
    address = address_of(tag_in(51, 4), 51, 0);
    issue(OP_READ, address, '0, '1, 0, ST_CORRECTED);
    issue(OP_WRITE, address, random256(), partial_mask(), 0, ST_CORRECTED);
    issue(OP_READ, address, '0, '1, 0, ST_OK);
    issue(OP_WRITE, address, random256(), '1, 0, ST_OK);
    issue(OP_READ, address, '0, '1, 0, ST_OK);
    drain();

    // random mixes over the three sets with rsp_ready toggling
    for (int round = 0; round < 4; round++) begin
      ready_mode = round % 3;
      ready_percent = 60;
      ready_pattern = 8'b1101_0110;
      for (int i = 0; i < 150; i++) begin
        issue_random(pool, 12, 21'h6000 + 21'h100 * (i % 3), 10);
      end
      drain();
      repeat (3) begin
        plant_random_flip(pool);
      end
    end
    ready_mode = 0;
    check_counters("hazards");
  endtask

  task automatic test_random();
    int pool [4] = '{1, 17, 33, 49};
    int retired;
    retired = 0;
    for (int round = 0; round < 8; round++) begin
      ready_mode = random_below(3);
      ready_percent = 50 + random_below(50);
      ready_pattern = random32();
      if (ready_pattern == '0) begin
        ready_pattern = 8'h81;
      end
      for (int i = 0; i < 250; i++) begin
        issue_random(pool, 12, 21'h7000, 15);
      end
      drain();
      check_counters($sformatf("round %0d", round));
      repeat (1 + random_below(3)) begin
        plant_random_flip(pool);
      end

      // an uncorrectable entry now and then, and the lost marks cleared later
      if (round == 2 || round == 5) begin
        int set;
        int way;
        set = pool[random_below(4)];
        way = random_below(8);
        if (model.way_enabled(set, way) && model.tag_flip[set] == '0) begin
          plant_flip(KIND_TAG, 0, set, 32 * way + random_below(16));
          plant_flip(KIND_TAG, 0, set, 32 * way + 16 + random_below(16));
          retired++;
        end
      end
      if (round == 4) begin
        write_register(REG_CONTROL, 32'h2, "CLEAR_LOST");
      end
      if (round == 7) begin
        write_register(REG_LOST_LOW, 32'hFFFF_FFFF, "LOST_LOW clear");
        write_register(REG_LOST_HIGH, 32'hFFFF_FFFF, "LOST_HIGH clear");
      end
    end
    ready_mode = 0;
    check_counters("random");
  endtask

  // back-to-back reads of count sectors, cycling over the given sets, first acceptance to last response
  task automatic stream_reads(int first_set, int set_count, int count, output longint cycles);
    stream_start();
    for (int i = 0; i < count; i++) begin
      int way;
      int set;
      way = ((i % 4) * 2) + ((i / 4) % 2);
      set = first_set + (i / 8) % set_count;
      issue(OP_READ, address_of(tag_in(set, way), set, (i / (8 * set_count)) % 2), '0, '1, 0, -1, MEASURE_STREAM);
    end
    drain();
    cycles = stream_last_response - stream_first_accept;
    if (stream_responses != count) begin
      fail($sformatf("stream answered %0d of %0d reads", stream_responses, count));
    end
  endtask

  task automatic check_ready_use(string what, longint cycles);
    $display("clean stream with %s: %0d sectors in %0d cycles, %0d cycles with rsp_ready high", what, stream_responses, cycles, stream_ready_cycles);
    check_count++;
    if (stream_ready_cycles > stream_responses) begin
      fail($sformatf("clean stream with %s: %0d responses in %0d cycles with rsp_ready high", what, stream_responses - 1, stream_ready_cycles));
    end
  endtask

  task automatic test_stream();
    longint clean_cycles;
    longint flagged_cycles;
    longint toggled_cycles;
    int clean_sectors = 2048;
    int flagged_sectors = 1024;

    for (int set = 0; set < 16; set++) begin
      fill_set(set, 21'h8000 + set, 8);
    end
    for (int set = 32; set < 40; set++) begin
      fill_set(set, 21'h8100 + set, 8);
    end
    drain();

    for (int way = 0; way < 8; way++) begin
      issue(OP_READ, address_of(tag_in(way, way), way, way % 2), '0, '1, 0, ST_OK, MEASURE_LATENCY);
      drain(4);
    end

    // a sustained read workload: clean, then weak, then with rsp_ready toggling (DR-10)
    stream_reads(0, 16, clean_sectors, clean_cycles);
    $display("clean stream: %0d sectors in %0d cycles, mean latency %0.2f cycles", clean_sectors, clean_cycles, real'(latency_sum) / clean_sectors);
    stream_reads(32, 8, flagged_sectors, flagged_cycles);
    $display("weak stream: %0d sectors in %0d cycles, mean latency %0.2f cycles", flagged_sectors, flagged_cycles, real'(latency_sum) / flagged_sectors);

    // with rsp_ready high every other cycle the queue stays full, so every such cycle after the
    // first response must transfer one, which a registered rsp_ready would not do
    ready_mode = 2;
    ready_pattern = 8'b0101_0101;
    stream_reads(0, 16, 512, toggled_cycles);
    check_ready_use("rsp_ready every other cycle", toggled_cycles);
    ready_mode = 1;
    ready_percent = 75;
    stream_reads(0, 16, 512, toggled_cycles);
    $display("clean stream with rsp_ready at random three cycles in four: %0d sectors in %0d cycles, %0d cycles with rsp_ready high", stream_responses, toggled_cycles, stream_ready_cycles);
    ready_mode = 2;
    ready_pattern = 8'b1110_1110;
    stream_reads(32, 8, 256, toggled_cycles);
    $display("weak stream with rsp_ready three cycles in four: 256 sectors in %0d cycles", toggled_cycles);
    ready_mode = 0;

    // masked writes to weak lines of one tile keep the weak rate (DR-26)
    stream_start();
    for (int i = 0; i < 256; i++) begin
      int set;
      set = 32 + (i / 2) % 8;
      issue(OP_WRITE, address_of(tag_in(set, i % 2), set, (i / 16) % 2), random256(), partial_mask(), 0, -1, MEASURE_STREAM);
    end
    drain();
    check_rate("masked writes to weak lines of tile 0", 256, 4.0 / BCH_LANES);

    $display("FIGURE clean_read_latency_cycles %0d", latency_worst);
    $display("FIGURE clean_stream_cycles %0d", clean_cycles);
    $display("FIGURE clean_stream_sectors %0d", clean_sectors);
    $display("FIGURE flagged_stream_cycles %0d", flagged_cycles);
    $display("FIGURE flagged_stream_sectors %0d", flagged_sectors);
    $display("FIGURE bch_lanes %0d", BCH_LANES);
    if (latency_count == 0) begin
      fail("no uncontended read latency was measured");
    end
    check_counters("stream");
  endtask

  task automatic test_rmw_flagged();
    int way_order [8] = '{0, 2, 4, 6, 1, 3, 5, 7};
    realtime start_time;
    realtime end_time;

    for (int set = 0; set < 16; set++) begin
      fill_set(set, 21'h9000 + set, 8);
    end
    drain();

    // masked writes to weak lines, rotating over the four tiles, one sector every 4/N cycles (DR-26)
    for (int segment = 0; segment < 4; segment++) begin
      if (segment == 0) begin
        start_time = $realtime;
      end
      stream_start();
      for (int i = 0; i < 512; i++) begin
        int set;
        int way;
        way = way_order[i % 8];
        set = (i / 8) % 16;
        issue(OP_WRITE, address_of(tag_in(set, way), set, (i / 128) % 2), random256(), partial_mask(), 0, -1, MEASURE_STREAM);
      end
      drain(0);
      if (segment == 3) begin
        end_time = $realtime;
      end
      check_rate($sformatf("masked writes to weak lines, segment %0d", segment), 512, 4.0 / BCH_LANES);
      wait_cycles(16);
      // soft errors between segments, on top of the stuck bits
      for (int k = 0; k < 8; k++) begin
        int set;
        int way;
        set = random_below(16);
        way = random_below(8);
        if (model.bch_errors(tile_of(way), row_of(way, set, k % 2), 1) < 2) begin
          plant_flip(KIND_DATA, tile_of(way), row_of(way, set, k % 2), 64 + 32 + k);
        end
      end
    end

    for (int set = 0; set < 16; set++) begin
      for (int way = 0; way < 8; way++) begin
        issue(OP_READ, address_of(tag_in(set, way), set, 0));
        issue(OP_READ, address_of(tag_in(set, way), set, 1));
      end
    end
    drain();
    $display("FIGURE rmw_start_ns %0.1f", start_time);
    $display("FIGURE rmw_end_ns %0.1f", end_time);
    check_counters("rmw_flagged");
  endtask

  task automatic test_bist();
    int flagged_sets [5] = '{0, 2, 3, 60, 61};
    int flush_sets [2] = '{2, 4};
    bit [31:0] value;
    bit error;
    bit [20:0] stuck_tag;

    // fault-free array: every line clean (DR-5)
    check_register(REG_STATUS, "STATUS after reset");
    check_register(REG_BIST_RESULT, "fault-free BIST_RESULT");
    for (int set = 0; set < 64; set++) begin
      check_flag_map(set, "fault-free");
    end

    // faults of every kind, classified by a BIST from the ring
    plant_stuck(KIND_DATA, 0, row_of(0, 2, 0), 17, 1'b1);
    plant_stuck(KIND_SECDED, 0, row_of(1, 2, 1), 8 * 3 + 5, 1'b0);
    plant_stuck(KIND_BCH, 1, row_of(2, 2, 0), 15 * 2 + 14, 1'b1);
    plant_stuck(KIND_DATA, 1, row_of(3, 2, 1), 64 + 2, 1'b0);
    plant_stuck(KIND_BCH, 1, row_of(3, 2, 1), 15 + 7, 1'b1);
    plant_stuck(KIND_BCH, 2, row_of(4, 2, 0), 62, 1'b1);
    for (int word = 0; word < 4; word++) begin
      plant_stuck(KIND_DATA, 2, row_of(5, 2, 0), 64 * word + 3 * word, 1'b1);
      plant_stuck(KIND_DATA, 2, row_of(5, 2, 1), 64 * word + 60, 1'b0);
    end
    plant_stuck(KIND_BCH, 3, row_of(6, 2, 1), 61, 1'b0);
    plant_stuck(KIND_DATA, 3, row_of(6, 2, 1), 200, 1'b1);
    plant_stuck(KIND_SECDED, 3, row_of(7, 2, 0), 2, 1'b1);
    plant_stuck(KIND_SECDED, 3, row_of(7, 2, 0), 5, 1'b0);

    // the scan ahead of BIST would retire the entry if the stuck bits disagreed with it, so way 5
    // first gets a tag under which they read back right
    stuck_tag = 21'h0A48;
    while (!(stuck_tag[1] == 1'b1 && model.entry_check_of({5'b00001, stuck_tag})[1] == 1'b0)) begin
      stuck_tag++;
    end
    for (int i = 0; i < 5; i++) begin
      issue(OP_FILL, address_of(21'h0A40 + i, 3, 0), random256(), '1, 0, ST_OK);
    end
    issue(OP_FILL, address_of(stuck_tag, 3, 0), random256(), '1, 0, ST_OK);
    drain();
    if (model.match_of(3, stuck_tag) != 5) begin
      fail("the tag chosen for the stuck bits is not in way 5");
    end
    plant_stuck(KIND_TAG, 0, 3, 32 * 5 + 1, 1'b1);
    plant_stuck(KIND_TAG, 0, 3, 32 * 5 + 27, 1'b0);
    for (int way = 0; way < 4; way++) begin
      make_weak(60, way, way, way);
    end
    for (int way = 0; way < 8; way++) begin
      make_disabled(61, way);
    end
    // both bits fail the zeros reads, where every other disabled line fails one read each
    plant_stuck(KIND_DATA, tile_of(5), row_of(5, 60, 1), 64 + 7, 1'b1);
    plant_stuck(KIND_DATA, tile_of(5), row_of(5, 60, 1), 64 + 30, 1'b1);
    ring_bist("BIST with planted faults");
    check_register(REG_STATUS, "STATUS after BIST");
    check_register(REG_BIST_RESULT, "BIST_RESULT with faults");
    foreach (flagged_sets[i]) begin
      check_flag_map(flagged_sets[i], "after BIST");
    end
    check_entry(3, 5, "entry with two stuck bits");
    check_entry(3, 4, "neighbour of that entry");
    issue(OP_FILL, address_of(21'h0A00, 61, 0), random256(), '1, 0, ST_ERROR);
    fill_set(2, 21'h0A10, 8);
    fill_set(3, 21'h0A20, 8);
    fill_set(60, 21'h0A30, 8);
    drain();
    for (int i = 0; i < 8; i++) begin
      issue(OP_READ, address_of(21'h0A10 + i, 2, 0));
      issue(OP_READ, address_of(21'h0A20 + i, 3, 1));
      issue(OP_READ, address_of(21'h0A30 + i, 60, i % 2));
    end
    drain();

    // refused with a dirty line while reads are in flight (DR-7)
    fill_set(4, 21'h0B00, 8);
    issue(OP_WRITE, address_of(21'h0B03, 4, 1), random256(), partial_mask(), 0, ST_OK);
    issue(OP_WRITE, address_of(21'h0A15, 2, 0), random256(), '1);
    drain();
    for (int i = 0; i < 400; i++) begin
      issue(OP_READ, address_of(21'h0B00 + i % 8, 4, (i / 8) % 2), '0, '1, i % 3);
    end
    wait_cycles(40);
    ring_bist("BIST with a dirty line");
    drain();
    check_register(REG_STATUS, "refused BIST");

    // flush: find the dirty lines through ENTRY and evict them
    foreach (flush_sets[k]) begin
      for (int way = 0; way < 8; way++) begin
        write_register(REG_ENTRY_SEL, {way[2:0], flush_sets[k][5:0]}, "ENTRY_SEL");
        check_register(REG_ENTRY, "ENTRY during flush");
        read_register(REG_ENTRY, value, error);
        if (!error && value[23] && (value[21] || value[22])) begin
          issue(OP_EVICT, address_of(value[20:0], flush_sets[k], 0));
          issue(OP_EVICT, address_of(value[20:0], flush_sets[k], 1));
        end
      end
    end
    drain();
    if (model.bist_blocked()) begin
      fail("a dirty line is left after the flush");
    end

    // accepted after the flush, with reads in flight
    for (int i = 0; i < 400; i++) begin
      issue(OP_READ, address_of(21'h0B00 + i % 8, 4, 0), '0, '1, i % 2);
    end
    wait_cycles(40);
    ring_bist("BIST after a flush");
    drain();
    check_register(REG_STATUS, "BIST after a flush");
    check_register(REG_BIST_RESULT, "BIST after a flush");
    check_flag_map(2, "after the second BIST");
    check_flag_map(4, "after the second BIST");
    issue(OP_READ, address_of(21'h0B03, 4, 1), '0, '1, 0, ST_MISS);
    issue(OP_FILL, address_of(21'h0B03, 4, 1), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h0B03, 4, 1), '0, '1, 0, ST_OK);
    drain();

    // FLAG_MAP and ENTRY get error replies while BIST runs after a core reset
    fork
      core_reset_pulse(8);
      begin
        wait_ring_cycles(30);
        check_ring_error(REG_FLAG_MAP, "FLAG_MAP during BIST");
        check_ring_error(REG_ENTRY, "ENTRY during BIST");
        check_status_in_bist("STATUS during BIST");
      end
    join
    wait_ready();
    check_register(REG_STATUS, "STATUS after the reset");
    check_flag_map(2, "after the reset");
    check_flag_map(3, "after the reset");

    // a damaged entry of a dirty line in a set that no request touches: the scan retires it and
    // BIST is refused while the set is lost (DR-20)
    fill_set(45, 21'h0C80, 2);
    issue(OP_WRITE, address_of(21'h0C80, 45, 1), random256(), partial_mask(), 0, ST_OK);
    drain();
    plant_flip(KIND_TAG, 0, 45, 32 * 0 + 6);
    plant_flip(KIND_TAG, 0, 45, 32 * 0 + 19);
    ring_bist("BIST over a damaged dirty entry");
    check_counters("scan retirement");
    check_entry(45, 0, "entry retired by the scan");
    check_flag_map(45, "entry retired by the scan");
    write_register(REG_CONTROL, 32'h2, "CLEAR_LOST");

    // after CLEAR_LOST a dirty line in another set refuses BIST until it is evicted
    fill_set(46, 21'h0C90, 1);
    issue(OP_WRITE, address_of(21'h0C90, 46, 0), random256(), '1, 0, ST_OK);
    drain();
    ring_bist("BIST with a dirty line left");
    check_register(REG_STATUS, "refused for a dirty line");
    issue(OP_EVICT, address_of(21'h0C90, 46, 0), '0, '1, 0, ST_OK);
    issue(OP_EVICT, address_of(21'h0C90, 46, 1), '0, '1, 0, ST_OK);
    drain();
    ring_bist("BIST once no dirty line is left");
    check_counters("BIST after the scan retirement");
    check_register(REG_BIST_RESULT, "BIST after the scan retirement");
    check_flag_map(45, "BIST after the scan retirement");

    // no dirty bit survives the BIST: ENTRY and the victim of every miss show dirty clear (DR-21)
    check_entry(45, 0, "formerly dirty way after BIST");
    check_entry(46, 0, "evicted way after BIST");
    for (int i = 0; i < 8; i++) begin
      issue(OP_READ, address_of(21'h0CA0 + i, 45, 0), '0, '1, 0, ST_MISS);
      issue(OP_FILL, address_of(21'h0CA0 + i, 45, 0), random256(), '1, 0, ST_OK);
    end
    issue(OP_READ, address_of(21'h0CB0, 46, 1), '0, '1, 0, ST_MISS);
    drain();

    // compare tree of every word
    cover_compare_pairs(0);
    cover_compare_pairs(2);
  endtask

  // One stuck bit a line, since a second failing bit would mark the line weak even where the
  // compare of the first is broken. The 87 compared bits of a word (BCH, SEC-DED, then data)
  // make 44 pairs at the leaves of the compare tree, and a tile holds 128 lines, so each BIST
  // covers two words in all four tiles.
  task automatic cover_compare_pairs(int first_word);
    model.clear_stuck();
    llc_fault_pkg::clear_stuck();
    for (int tile = 0; tile < 4; tile++) begin
      for (int line = 0; line < 88; line++) begin
        int word;
        int pair;
        int position;
        int way;
        int set;
        int row;
        word = first_word + line / 44;
        pair = line % 44;
        position = (pair % 2 == 0 || pair == 43) ? 2 * pair : 2 * pair + 1;
        way = 2 * tile + line / 64;
        set = line % 64;
        row = row_of(way, set, (line / 2) % 2);
        if (position < 15) begin
          plant_stuck(KIND_BCH, tile, row, 15 * word + position, line[0]);
        end else if (position < 23) begin
          plant_stuck(KIND_SECDED, tile, row, 8 * word + position - 15, line[0]);
        end else begin
          plant_stuck(KIND_DATA, tile, row, 64 * word + position - 23, line[0]);
        end
      end
    end
    ring_bist($sformatf("BIST over one stuck bit a line, words %0d and %0d", first_word, first_word + 1));
    check_register(REG_STATUS, "STATUS after the compare cover");
    check_register(REG_BIST_RESULT, "BIST_RESULT after the compare cover");
    for (int set = 0; set < 64; set++) begin
      check_flag_map(set, $sformatf("compare cover of words %0d and %0d", first_word, first_word + 1));
    end
  endtask

  // STATUS while BIST runs after a core reset: an error reply, or BIST_BUSY set with SATURATED and
  // UE_PENDING clear, since the reset clears the counters and UE_PENDING
  task automatic check_status_in_bist(string what);
    bit [15:0] words [4];
    bit received;
    ring_access(1'b0, REG_STATUS, '0, words, received);
    check_count++;
    if (received && !(words[0] === 16'hA000 || (words[0] === 16'h8000 && words[3][0] === 1'b1 && words[3][5:4] === 2'b00))) begin
      fail($sformatf("%s: STATUS reply %04h %04h %04h %04h is neither an error reply nor BIST_BUSY with SATURATED and UE_PENDING clear",
                     what, words[0], words[1], words[2], words[3]));
    end
  endtask

  // a frame for this bank that must get an error reply, whatever the register
  task automatic check_ring_error(bit [15:0] address, string what);
    bit [15:0] words [4];
    bit received;
    ring_access(1'b0, address, '0, words, received);
    if (received) begin
      check_reply_head(words, 1'b0, address, 1'b1, what);
    end
  endtask

  // frames for banks further along pass through with the hop count decreased, replies unchanged
  task automatic check_forwarding(string what);
    bit [15:0] words [4];
    bit received;
    ring_frame_send(1'b0, 16'h0004, 32'h1234_5678, 5);
    ring_wait_frame(words, received, 40);
    check_count++;
    if (!received || words[0] !== 16'h0004 || words[1] !== 16'h0004 || words[2] !== 16'h1234 || words[3] !== 16'h5678) begin
      fail($sformatf("%s: request for the fifth bank on leaves as %04h %04h %04h %04h", what, words[0], words[1], words[2], words[3]));
    end
    ring_frame_send(1'b1, 16'h0012, 32'hCAFE_0001, 63);
    ring_wait_frame(words, received, 40);
    check_count++;
    if (!received || words[0] !== 16'h403E || words[1] !== 16'h0012 || words[2] !== 16'hCAFE || words[3] !== 16'h0001) begin
      fail($sformatf("%s: write for bank 63 leaves as %04h %04h %04h %04h", what, words[0], words[1], words[2], words[3]));
    end
    ring_frame_send(1'b0, 16'h0003, 32'hBEEF_0042, 0, 1'b1);
    ring_wait_frame(words, received, 40);
    check_count++;
    if (!received || words[0] !== 16'h8000 || words[1] !== 16'h0003 || words[2] !== 16'hBEEF || words[3] !== 16'h0042) begin
      fail($sformatf("%s: a reply from another bank leaves as %04h %04h %04h %04h", what, words[0], words[1], words[2], words[3]));
    end
  endtask

  task automatic test_core_reset();
    int sets [2] = '{6, 7};
    longint accepted_before;

    fill_set(6, 21'h0C00, 8);
    fill_set(7, 21'h0C10, 8);
    fill_set(5, 21'h0C20, 8, 1'b0);
    for (int i = 0; i < 8; i++) begin
      issue(OP_WRITE, address_of(21'h0C20 + i, 5, 0), random256(), (i % 2) ? '1 : partial_mask(), 0, ST_OK);
    end
    drain();
    plant_flip(KIND_DATA, tile_of(2), row_of(2, 7, 0), 99);
    issue(OP_READ, address_of(21'h0C12, 7, 0), '0, '1, 0, ST_CORRECTED);
    drain();
    check_counters("before the reset");

    // UE_PENDING from an uncorrectable read, which only the reset clears
    plant_flip(KIND_DATA, tile_of(3), row_of(3, 7, 1), 64 * 2 + 8);
    plant_flip(KIND_DATA, tile_of(3), row_of(3, 7, 1), 64 * 2 + 40);
    plant_flip(KIND_BCH, tile_of(3), row_of(3, 7, 1), 15 * 2 + 1);
    issue(OP_READ, address_of(tag_in(7, 3), 7, 1), '0, '1, 0, ST_ERROR);
    drain();

    // core reset alone in the middle of traffic
    ready_mode = 1;
    ready_percent = 70;
    for (int i = 0; i < 600; i++) begin
      issue_random(sets, 12, 21'h0C00, 10);
    end
    wait_cycles(150 + random_below(100));
    accepted_before = accepted_count;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        core_reset_edge = 0;
        core_in_reset = 1'b1;
        pending.delete();
        make_weak(8, 3, 1, 2);
        wait_cycles(3);
        issue(OP_FILL, address_of(21'h0C40, 6, 1), random256(), '1, 0, ST_OK);
        issue(OP_READ, address_of(21'h0C40, 6, 1));
        issue(OP_READ, address_of(21'h0C00, 6, 0));
        wait_cycles(297);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        wait_ring_cycles(3);
        check_ring_error(REG_ID, "frame during core reset");
        check_forwarding("during core reset");
        check_status_in_bist("frame during BIST");
        check_forwarding("during BIST");
      end
    join
    wait_ready();
    drain();
    if (first_accept_cycle != ready_cycle) begin
      fail($sformatf("the request offered through BIST was taken at cycle %0d, not at the first ready cycle %0d", first_accept_cycle, ready_cycle));
    end
    check_counters("after the reset");
    check_flag_map(8, "stuck bits planted during the reset");
    check_register(REG_BIST_RESULT, "BIST after the reset");

    // the lines of set 5 were dirty before the reset, and neither ENTRY nor a victim may show it (DR-21)
    for (int way = 0; way < 8; way++) begin
      check_entry(5, way, "dirty line before the reset");
    end
    for (int i = 0; i < 8; i++) begin
      issue(OP_READ, address_of(21'h0C28 + i, 5, 1), '0, '1, 0, ST_MISS);
      issue(OP_FILL, address_of(21'h0C28 + i, 5, 1), random256(), '1, 0, ST_OK);
    end
    drain();

    // the shortest reset, with traffic in flight, and an access in the first cycle after it
    fill_set(6, 21'h0C00, 8);
    drain();
    for (int i = 0; i < 300; i++) begin
      issue_random(sets, 12, 21'h0C00, 0);
    end
    wait_cycles(60 + random_below(40));
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_edge = 0;
    core_in_reset = 1'b1;
    pending.delete();
    wait_cycles(4);
    rst_n = 1'b1;
    issue(OP_WRITE, address_of(21'h0C01, 6, 0), random256(), '1);
    issue(OP_FILL, address_of(21'h0C01, 6, 0), random256(), '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h0C01, 6, 0));
    release_cycle = cycle;
    wait_ready();
    drain();
    if (first_accept_cycle != ready_cycle) begin
      fail($sformatf("the first request after the short reset was taken at cycle %0d, not %0d", first_accept_cycle, ready_cycle));
    end
    ready_mode = 0;
    check_counters("after the short reset");
  endtask

  task automatic test_ring_reset();
    int sets [4] = '{10, 11, 12, 13};
    longint accepted_before;
    bit [15:0] words [4];
    bit received;

    for (int k = 0; k < 4; k++) begin
      fill_set(sets[k], 21'h0D00 + k, 8);
    end
    drain();
    plant_flip(KIND_DATA, tile_of(1), row_of(1, 10, 0), 5);
    plant_flip(KIND_DATA, tile_of(6), row_of(6, 11, 1), 64 + 5);
    plant_flip(KIND_DATA, tile_of(6), row_of(6, 11, 1), 64 + 6);
    issue(OP_READ, address_of(tag_in(10, 1), 10, 0), '0, '1, 0, ST_CORRECTED);
    issue(OP_READ, address_of(tag_in(11, 6), 11, 1), '0, '1, 0, ST_CORRECTED);
    drain();
    write_register(REG_MAP_SET, 12, "MAP_SET before the ring reset");
    check_counters("before the ring reset");

    // ring reset alone while requests stream
    ready_mode = 1;
    ready_percent = 85;
    for (int i = 0; i < 1500; i++) begin
      issue_random(sets, 10, 21'h0D00, 5);
    end
    wait_cycles(100);
    accepted_before = accepted_count;
    ring_reset_pulse(5);
    if (accepted_count - accepted_before < 20) begin
      fail($sformatf("only %0d requests were taken during the ring reset", accepted_count - accepted_before));
    end

    // a frame that starts at the third edge after the release
    ring_frame_send(1'b0, REG_ID, '0, 0);
    ring_wait_frame(words, received);
    check_count++;
    if (!received || words[0] !== 16'h8000 || words[1] !== REG_ID || {words[2], words[3]} !== ID_VALUE) begin
      fail($sformatf("first frame after the ring reset: %04h %04h %04h %04h", words[0], words[1], words[2], words[3]));
    end
    drain();
    ready_mode = 0;
    check_counters("after the ring reset");
    check_register(REG_MAP_SET, "MAP_SET kept through the ring reset");

    // a ring reset that cuts a frame short after two words: no reply, and the register is untouched
    @(posedge ring_clk);
    ring_frame_send(1'b1, REG_MAP_SET, 32'h21, 0);
    @(negedge ring_clk);
    ring_reset_pulse(4);
    wait_ring_cycles(40);
    if (ring_received.size() != 0) begin
      fail("a frame cut short by the ring reset was answered");
      ring_received.delete();
    end
    check_register(REG_MAP_SET, "MAP_SET after a cut frame");
    check_register(REG_ID, "ID after a cut frame");
  endtask

  task automatic test_ring();
    bit [15:0] words [4];
    bit received;
    bit [31:0] value;
    bit error;
    bit [15:0] read_only [5] = '{REG_ID, REG_STATUS, REG_BIST_RESULT, REG_FLAG_MAP, REG_ENTRY};
    bit [15:0] unknown [4] = '{16'h000B, 16'h0014, 16'h00FF, 16'h0104};
    bit [15:0] counters [5] = '{REG_CE_COUNT, REG_UE_COUNT, REG_TAG_CE_COUNT, REG_TAG_UE_COUNT, REG_REPLAY_COUNT};
    longint corrected_base;

    check_register(REG_ID, "ID");
    check_register(REG_CONTROL, "CONTROL reads 0");
    foreach (unknown[i]) begin
      check_register(unknown[i], "unknown address");
      write_register(unknown[i], 32'h5A5A_0001, "write to an unknown address");
    end
    foreach (read_only[i]) begin
      write_register(read_only[i], 32'h0000_0001, "write to a read-only register");
    end
    write_register(REG_MAP_SET, 32'hFFFF_FFFF, "MAP_SET");
    check_register(REG_MAP_SET, "MAP_SET field");
    write_register(REG_ENTRY_SEL, 32'hFFFF_FFFF, "ENTRY_SEL");
    check_register(REG_ENTRY_SEL, "ENTRY_SEL field");
    check_register(REG_ENTRY, "ENTRY of set 63 way 7");
    check_forwarding("idle bank");

    // counters
    fill_set(15, 21'h0E00, 4);
    fill_set(16, 21'h0E10, 2);
    drain();
    plant_flip(KIND_DATA, tile_of(0), row_of(0, 15, 0), 1);
    plant_flip(KIND_DATA, tile_of(2), row_of(2, 15, 1), 100);
    plant_flip(KIND_DATA, tile_of(2), row_of(2, 15, 1), 101);
    plant_flip(KIND_DATA, tile_of(3), row_of(3, 15, 0), 0);
    plant_flip(KIND_DATA, tile_of(3), row_of(3, 15, 0), 1);
    plant_flip(KIND_BCH, tile_of(3), row_of(3, 15, 0), 0);
    plant_flip(KIND_TAG, 0, 16, 32 * 1 + 3);
    repeat (3) begin
      issue(OP_READ, address_of(21'h0E00, 15, 0), '0, '1, 0, ST_CORRECTED);
    end
    issue(OP_READ, address_of(21'h0E02, 15, 1), '0, '1, 0, ST_CORRECTED);
    issue(OP_READ, address_of(21'h0E03, 15, 0), '0, '1, 0, ST_ERROR);
    issue(OP_READ, address_of(21'h0E10, 16, 0));
    drain();
    check_counters("counters");
    plant_flip(KIND_TAG, 0, 16, 32 * 0 + 8);
    plant_flip(KIND_TAG, 0, 16, 32 * 0 + 9);
    issue(OP_READ, address_of(21'h0E10, 16, 0), '0, '1, 0, ST_ERROR);
    drain();
    check_counters("retired entry");
    write_register(REG_LOST_LOW, 32'hFFFE_FFFF, "LOST_LOW without the set's bit");
    check_register(REG_LOST_LOW, "LOST_LOW kept");
    write_register(REG_LOST_LOW, 32'h0001_0000, "LOST_LOW clear");
    check_counters("lost cleared");
    foreach (counters[i]) begin
      write_register(counters[i], 32'h0, "counter clear");
    end
    check_counters("counters cleared");

    // reads during traffic see the counter at some point between two requests
    plant_flip(KIND_DATA, tile_of(0), row_of(0, 15, 0), 2);
    corrected_base = corrected_answered;
    for (int i = 0; i < 600; i++) begin
      issue(OP_READ, address_of(21'h0E00, 15, 0), '0, '1, i % 2, ST_CORRECTED);
    end
    for (int i = 0; i < 5; i++) begin
      longint low;
      longint high;
      wait_cycles(60);
      low = corrected_answered - corrected_base;
      read_register(REG_CE_COUNT, value, error);
      high = model.ce_count;
      check_count++;
      if (error || value < low || value > high) begin
        fail($sformatf("CE_COUNT read during traffic gives %0d, outside %0d to %0d", value, low, high));
      end
    end
    drain();
    check_counters("after traffic");

    // a register read of another set while a younger request holds its tag row behind a long
    // hold at H, first a READ and then a FILL of set 25 (DR-19); either must use its own row
    fill_set(23, 21'h0E30, 1, 1'b0);
    fill_set(24, 21'h0E40, 8, 1'b0);
    fill_set(25, 21'h0E60, 3, 1'b0);
    fill_set(26, 21'h0E80, 8, 1'b0);
    drain();
    for (int round = 0; round < 4; round++) begin
      longint base;
      bit [15:0] address;
      address = (round % 2) ? REG_FLAG_MAP : REG_ENTRY;
      if (address == REG_ENTRY) begin
        write_register(REG_ENTRY_SEL, {3'(round + 3), 6'd26}, "ENTRY_SEL of the read set");
      end else begin
        write_register(REG_MAP_SET, 26, "MAP_SET of the read set");
      end
      watch_start(address);
      base = accepted_count;
      ready_mode = 2;
      ready_pattern = 8'h00;
      issue(OP_READ, address_of(21'h0E30, 23, 0), '0, '1, 0, ST_OK);
      issue(OP_READ, address_of(21'h0E42 + round, 24, 0), '0, '1, 0, ST_OK);
      issue(OP_READ, address_of(21'h0E4C + round, 24, 0), '0, '1, 0, ST_MISS);
      if (round < 2) begin
        issue(OP_READ, address_of(21'h0E60 + round, 25, 0), '0, '1, 0, ST_OK);
      end else begin
        issue(OP_FILL, address_of(21'h0E6E + round, 25, 1), random256(), '1, 0, ST_OK);
      end
      wait_accepted(base + 4);
      wait_cycles(4);
      fork
        check_watched($sformatf("register %02h of set 26 during a long hold", address), 1000);
        begin
          wait_cycles(300);
          ready_mode = 0;
        end
      join
      drain();
      watch_on = 1'b0;
    end
    for (int way = 0; way < 5; way++) begin
      check_entry(25, way, "set filled behind a register read");
    end
    check_flag_map(25, "set filled behind a register read");
    for (int i = 0; i < 3; i++) begin
      issue(OP_READ, address_of(21'h0E60 + i, 25, 0), '0, '1, 0, ST_OK);
    end
    issue(OP_READ, address_of(21'h0E70, 25, 1), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h0E71, 25, 1), '0, '1, 0, ST_OK);
    for (int i = 0; i < 8; i++) begin
      issue(OP_READ, address_of(21'h0E80 + i, 26, 0), '0, '1, 0, ST_OK);
    end
    drain();

    // an ENTRY read while a WRITE's dirty update waits behind a held response and a FILL of the
    // other sector has already written valid1 (DR-22)
    issue(OP_FILL, address_of(21'h0EF0, 31, 0), random256(), '1, 0, ST_OK);
    drain();
    write_register(REG_ENTRY_SEL, {3'd0, 6'd31}, "ENTRY_SEL of the deferred line");
    watch_start(REG_ENTRY);
    begin
      longint base;
      base = accepted_count;
      ready_mode = 2;
      ready_pattern = 8'h00;
      issue(OP_READ, address_of(21'h0E30, 23, 0), '0, '1, 0, ST_OK);
      issue(OP_WRITE, address_of(21'h0EF0, 31, 0), random256(), partial_mask(), 0, ST_OK);
      issue(OP_FILL, address_of(21'h0EF0, 31, 1), random256(), '1, 0, ST_OK);
      wait_accepted(base + 3);
      wait_cycles(4);
    end
    fork
      check_watched("ENTRY of a line with deferred updates", 1000);
      begin
        wait_cycles(300);
        ready_mode = 0;
      end
    join
    drain();
    watch_on = 1'b0;
    check_entry(31, 0, "line after its deferred updates");
    issue(OP_READ, address_of(21'h0EF0, 31, 0), '0, '1, 0, ST_OK);
    issue(OP_READ, address_of(21'h0EF0, 31, 1), '0, '1, 0, ST_OK);
    drain();
    check_counters("register reads during holds");

    // words that arrive while the bank sends its reply are dropped
    ring_frame_send(1'b0, REG_ID, '0, 0);
    @(posedge ring_clk);
    while (ring_out_valid !== 1'b1) begin
      @(posedge ring_clk);
    end
    begin
      ring_word_t word;
      word.valid = 1'b1;
      word.data = 16'h0002;
      ring_send.push_back(word);
      word.data = REG_ID;
      ring_send.push_back(word);
      word.valid = 1'b0;
      word.data = '0;
      ring_send.push_back(word);
    end
    ring_wait_frame(words, received);
    check_count++;
    if (!received || words[0] !== 16'h8000 || {words[2], words[3]} !== ID_VALUE) begin
      fail($sformatf("reply during which words arrived: %04h %04h %04h %04h", words[0], words[1], words[2], words[3]));
    end
    wait_ring_cycles(30);
    check_count++;
    if (ring_received.size() != 0 || ring_frame.size() != 0) begin
      fail("words that arrived during a reply were passed on");
      ring_received.delete();
    end
    check_register(REG_ID, "ID after dropped words");

    check_pending();
  endtask

  // UE_PENDING against the edges of a STATUS read: the ERROR response to a READ of
  // error_address is taken at answer edge - 1 + offset, and so sets UE_PENDING at answer edge +
  // offset; with preset the bit is already set by an earlier error
  task automatic pending_against_read(bit [39:0] error_address, bit preset, int offset, ref int meetings [3]);
    bit [15:0] words [4];
    bit received;
    realtime start;
    realtime last_end;
    longint answer;
    longint set_cycle;
    int waited;
    register_reply_t reply;
    string what;

    what = $sformatf("STATUS read %s an error %0d edges from its answer", preset ? "with UE_PENDING set and" : "with", offset);
    if (preset) begin
      issue(OP_READ, error_address, '0, '1, 0, ST_ERROR);
      drain();
    end

    // the error waits at the port while the read crosses
    model.hold_uncorrectable = 1'b1;
    ready_edge = -1;
    ready_mode = 3;
    issue(OP_READ, error_address, '0, '1, 0, ST_ERROR);
    waited = 0;
    while ((pending.size() != 0 || offering || rsp_valid !== 1'b1) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    model.hold_uncorrectable = 1'b0;
    last_end = request_end_time;
    ring_frame_send(1'b0, REG_STATUS, '0, 0);
    wait (request_end_time != last_end);
    @(posedge ring_clk);
    ready_edge = cycle + SERVE_REGISTER_EDGES - 1 + offset;

    ring_wait_timed_frame(words, received, start);
    ready_mode = 0;
    drain();
    if (!received) begin
      fail($sformatf("%s: no reply", what));
      return;
    end
    check_reply_time(SERVE_REGISTER_EDGES, start, what);
    answer = answer_cycle(SERVE_REGISTER_EDGES);
    set_cycle = error_response_cycle + 1;

    // an error set at the answer edge itself comes after the read, so the read does not clear it
    if (set_cycle < answer) begin
      model.release_uncorrectable();
      reply = model.register_read(REG_STATUS);
    end else begin
      reply = model.register_read(REG_STATUS);
      model.release_uncorrectable();
    end
    meetings[set_cycle < answer ? 0 : (set_cycle == answer ? 1 : 2)]++;
    check_reply_head(words, 1'b0, REG_STATUS, 1'b0, what);
    if (({words[2], words[3]} ^ reply.data) != '0) begin
      fail($sformatf("%s: STATUS reads %08h, expected %08h (UE_PENDING set at cycle %0d, answer at %0d)", what,
                     {words[2], words[3]}, reply.data, set_cycle, answer));
    end
    check_register(REG_STATUS, {what, ", read again"});
  endtask

  // UE_PENDING: set by data errors, kept by other reads and by a write of STATUS, cleared by the
  // read that returns it, and never set by tag errors or corrected errors
  task automatic check_pending();
    bit [39:0] error_address;
    int meetings [3];

    error_address = address_of(21'h0E03, 15, 0);
    check_register(REG_STATUS, "STATUS before the UE_PENDING checks");
    issue(OP_READ, error_address, '0, '1, 0, ST_ERROR);
    drain();
    check_register(REG_UE_COUNT, "UE_COUNT after an uncorrectable read");
    check_register(REG_ID, "ID with UE_PENDING set");
    write_register(REG_STATUS, 32'h0, "write of STATUS with UE_PENDING set");
    check_register(REG_STATUS, "STATUS with UE_PENDING set");
    check_register(REG_STATUS, "STATUS after the read that returned UE_PENDING");

    plant_flip(KIND_DATA, tile_of(0), row_of(0, 15, 1), 9);
    plant_flip(KIND_DATA, tile_of(1), row_of(1, 15, 0), 64 + 20);
    plant_flip(KIND_DATA, tile_of(1), row_of(1, 15, 0), 64 + 21);
    plant_flip(KIND_TAG, 0, 17, 32 * 2 + 5);
    plant_flip(KIND_TAG, 0, 18, 32 * 4 + 6);
    plant_flip(KIND_TAG, 0, 18, 32 * 4 + 16);
    issue(OP_READ, address_of(21'h0E00, 15, 1), '0, '1, 0, ST_CORRECTED);
    issue(OP_READ, address_of(21'h0E01, 15, 0), '0, '1, 0, ST_CORRECTED);
    issue(OP_READ, address_of(21'h0F00, 17, 0), '0, '1, 0, ST_MISS);
    issue(OP_READ, address_of(21'h0F00, 18, 0), '0, '1, 0, ST_ERROR);
    issue(OP_READ, address_of(21'h0F01, 18, 0), '0, '1, 0, ST_ERROR);
    drain();
    check_counters("tag and corrected errors alone");
    write_register(REG_CONTROL, 32'h2, "CLEAR_LOST");

    // a sweep of offsets, so that the error meets the read's own answer edge
    meetings = '{0, 0, 0};
    for (int preset = 0; preset < 2; preset++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        pending_against_read(error_address, preset, offset, meetings);
      end
    end
    $display("UE_PENDING set before, at and after the answer edge of a STATUS read: %0d, %0d, %0d", meetings[0], meetings[1], meetings[2]);
    check_count++;
    if (meetings[0] == 0 || meetings[1] < 2 || meetings[2] == 0) begin
      fail("the sweep did not meet the answer edge of a STATUS read from both sides and at it, with and without UE_PENDING set");
    end
  endtask

  task automatic test_load();
    realtime full_start;
    realtime full_end;
    realtime quarter_start;
    realtime quarter_end;
    realtime idle_start;
    int phase_cycles = 2000;

    for (int set = 0; set < 16; set++) begin
      fill_set(set, 21'h0F00 + set, 8);
    end
    drain();

    // a request every cycle: reads and full writes that hit
    full_start = $realtime;
    for (int i = 0; i < phase_cycles; i++) begin
      int set;
      int way;
      set = random_below(16);
      way = random_below(8);
      if (random_below(4) == 0) begin
        issue(OP_WRITE, address_of(tag_in(set, way), set, random_below(2)), random256(), '1);
      end else begin
        issue(OP_READ, address_of(tag_in(set, way), set, random_below(2)));
      end
    end
    while (pending.size() != 0) begin
      @(negedge clk);
    end
    full_end = $realtime;

    // a request every fourth cycle
    quarter_start = $realtime;
    for (int i = 0; i < phase_cycles / 4; i++) begin
      int set;
      int way;
      set = random_below(16);
      way = random_below(8);
      if (random_below(4) == 0) begin
        issue(OP_WRITE, address_of(tag_in(set, way), set, random_below(2)), random256(), '1, 3);
      end else begin
        issue(OP_READ, address_of(tag_in(set, way), set, random_below(2)), '0, '1, 3);
      end
    end
    while (pending.size() != 0) begin
      @(negedge clk);
    end
    quarter_end = $realtime;
    drain();

    // idle with the clock running
    idle_start = $realtime;
    wait_cycles(phase_cycles);
    $display("FIGURE full_load_start_ns %0.1f", full_start);
    $display("FIGURE full_load_end_ns %0.1f", full_end);
    $display("FIGURE quarter_load_start_ns %0.1f", quarter_start);
    $display("FIGURE quarter_load_end_ns %0.1f", quarter_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_counters("load");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    ready_random_state ^= 32'(seed) * 32'h9E37_79B9;
    void'(random32());

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_op = '0;
    req_wdata = '0;
    req_mask = '0;
    rsp_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    clear_faults();
    model = new();
    setup_faults();
    model.core_reset();

    $display("test %s seed %0d clock %0.4f ns ring clock %0.4f ns", test_name, seed, period_ns, ring_period_ns);
    clocks_started = 1'b1;

    fork
      begin
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        ring_in_reset = 1'b0;
      end
      begin
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    wait_ready();
    wait_ring_cycles(2);

    test_started = 1'b1;
    wait (test_finished);
    drain();
    finish_bench();
  end

  // one process a test keeps each test's code apart
  initial begin
    wait (test_started);
    case (test_name)
      "basic", "ecc", "hazards", "random", "stream", "rmw_flagged", "bist", "core_reset", "ring_reset", "ring", "load": begin
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_finished = 1'b1;
      end
    endcase
  end

  initial begin
    wait (test_started);
    if (test_name == "basic") begin
      test_basic();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ecc") begin
      test_ecc();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "hazards") begin
      test_hazards();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stream") begin
      test_stream();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rmw_flagged") begin
      test_rmw_flagged();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bist") begin
      test_bist();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "load") begin
      test_load();
      test_finished = 1'b1;
    end
  end

endmodule
