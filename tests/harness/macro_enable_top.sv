module macro_enable_top;

  timeunit 1ns;
  timeprecision 1ps;

  import llc_pkg::*;
  import macro_probe_pkg::*;

  bind fakeram7_256x256 macro_probe #(.KIND(macro_probe_pkg::KIND_DATA)) u_enable_probe (.clk(clk), .ce_in(ce_in));
  bind fakeram7_256x32 macro_probe #(.KIND(macro_probe_pkg::KIND_SECDED)) u_enable_probe (.clk(clk), .ce_in(ce_in));
  bind fakeram_256x64 macro_probe #(.KIND(macro_probe_pkg::KIND_BCH)) u_enable_probe (.clk(clk), .ce_in(ce_in));
  bind fakeram7_64x256 macro_probe #(.KIND(macro_probe_pkg::KIND_TAG)) u_enable_probe (.clk(clk), .ce_in(ce_in));

  localparam real PERIOD_NS = 0.943;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int FILLED_SETS = 8;
  localparam int ISOLATED_READS = 16;
  localparam int LIMIT_CYCLES = 40000;

  // measurement classes
  localparam int SETUP = 0;
  localparam int ISOLATED = 1;
  localparam int STREAM = 2;

  typedef struct {
    bit [1:0] op;
    bit [39:0] address;
    bit [255:0] data;
    int measure;
  } request_t;

  typedef struct {
    request_t request;
    realtime accepted;
  } outstanding_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [39:0] req_addr = '0;
  logic [1:0] req_op = '0;
  logic [255:0] req_wdata = '0;
  logic [31:0] req_mask = '1;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [255:0] rsp_data;
  logic [1:0] rsp_status;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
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
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  int stream_reads = 512;
  int errors = 0;
  longint cycle = 0;
  bit finished = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // clocks, with edges placed from time zero so that the period does not drift
  initial begin
    for (longint edge_index = 1; 1; edge_index++) begin
      #(edge_index * PERIOD_NS / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > LIMIT_CYCLES && !finished) begin
      fail($sformatf("the run did not end within %0d cycles", LIMIT_CYCLES));
      report();
      $finish;
    end
  end

  // requests and responses
  request_t pending [$];
  outstanding_t outstanding [$];
  bit [255:0] stored [bit [39:0]];
  bit offering = 1'b0;

  realtime read_accepted [$];
  realtime read_answered [$];
  int read_measure [$];
  int answered = 0;

  function automatic bit [39:0] address_of(int set, int way, int sector);
    bit [20:0] tag;
    tag = 21'h1000 + 21'(way);
    return {tag, 7'h2A, 6'(set), 1'(sector), 5'h0};
  endfunction

  function automatic bit [255:0] pattern_of(int set, int way, int sector);
    bit [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = 32'h9E37_79B9 * (set * 16 + way * 2 + sector + 1) + 32'(i) * 32'h0101_0101;
    end
    return value;
  endfunction

  task automatic issue(bit [1:0] op, bit [39:0] address, bit [255:0] data, int measure);
    request_t request;
    request.op = op;
    request.address = address;
    request.data = data;
    request.measure = measure;
    pending.push_back(request);
  endtask

  // a random start can show a response before the reset has acted, so nothing is judged in reset
  always @(posedge clk) begin
    if (rst_n === 1'b1 && offering && req_ready === 1'b1) begin
      outstanding_t item;
      item.request = pending.pop_front();
      item.accepted = $realtime;
      outstanding.push_back(item);
      offering = 1'b0;
    end
    if (rst_n === 1'b1 && rsp_valid === 1'b1 && rsp_ready) begin
      outstanding_t item;
      if (outstanding.size() == 0) begin
        fail("a response without a request");
      end else begin
        item = outstanding.pop_front();
        answered++;
        if (rsp_status !== ST_OK) begin
          fail($sformatf("op %0d at %010h answered status %0d, not OK", item.request.op, item.request.address, rsp_status));
        end else if (item.request.op == OP_READ && rsp_data !== stored[item.request.address]) begin
          fail($sformatf("read of %010h returned other data", item.request.address));
        end
        if (item.request.op == OP_FILL) begin
          stored[item.request.address] = item.request.data;
        end
        if (item.request.measure != SETUP) begin
          read_accepted.push_back(item.accepted);
          read_answered.push_back($realtime);
          read_measure.push_back(item.request.measure);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!offering && pending.size() != 0) begin
      offering = 1'b1;
      req_op <= pending[0].op;
      req_addr <= pending[0].address;
      req_wdata <= pending[0].data;
    end
    req_valid <= offering;
  end

  task automatic drain();
    while (pending.size() != 0 || offering || outstanding.size() != 0) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  // attribution of macro enables to reads
  int offset_of_kind [4];
  int isolated_max = 0;
  int stream_max = 0;
  longint stream_total = 0;
  longint stream_by_kind [4];
  int stream_counted = 0;
  int unattributed = 0;
  int unknown_enables = 0;

  function automatic int edges_between(realtime from, realtime to);
    return int'((to - from) / PERIOD_NS);
  endfunction

  function automatic void attribute();
    int count [$];
    int owner [$];
    int stream_at [longint];
    realtime start;

    foreach (offset_of_kind[kind]) begin
      offset_of_kind[kind] = -1;
    end
    foreach (read_accepted[i]) begin
      count.push_back(0);
    end
    foreach (read_measure[i]) begin
      if (read_measure[i] == STREAM) begin
        stream_at[longint'(read_accepted[i] * 1000.0)] = i;
      end
    end
    start = read_accepted.size() != 0 ? read_accepted[0] : 0.0;

    // isolated reads own every enable between their acceptance and their response
    foreach (enable_time[e]) begin
      owner.push_back(-1);
      if (enable_unknown[e] && enable_time[e] > start) begin
        unknown_enables++;
        if (unknown_enables <= 5) begin
          $display("ERROR unknown ce_in at %0.3f ns on %s", enable_time[e], enable_macro[e]);
        end
      end
      foreach (read_accepted[i]) begin
        if (read_measure[i] == ISOLATED && enable_time[e] > read_accepted[i] && enable_time[e] <= read_answered[i]) begin
          int offset;
          offset = edges_between(read_accepted[i], enable_time[e]);
          owner[e] = i;
          if (offset_of_kind[enable_kind[e]] < 0) begin
            offset_of_kind[enable_kind[e]] = offset;
          end else if (offset_of_kind[enable_kind[e]] != offset) begin
            fail($sformatf("%s was enabled at edge %0d after acceptance, and at edge %0d for an earlier read",
                           enable_macro[e], offset, offset_of_kind[enable_kind[e]]));
          end
        end
      end
    end

    // a stream read owns the enables at the edges that isolated reads showed for each kind
    foreach (enable_time[e]) begin
      if (owner[e] < 0 && offset_of_kind[enable_kind[e]] >= 0) begin
        longint key;
        key = longint'((enable_time[e] - offset_of_kind[enable_kind[e]] * PERIOD_NS) * 1000.0);
        for (longint near = key - 2; near <= key + 2; near++) begin
          if (stream_at.exists(near)) begin
            owner[e] = stream_at[near];
          end
        end
      end
      if (owner[e] >= 0) begin
        count[owner[e]]++;
        if (read_measure[owner[e]] == STREAM) begin
          stream_by_kind[enable_kind[e]]++;
        end
      end else if (enable_time[e] > start) begin
        unattributed++;
        if (unattributed <= 5) begin
          $display("ERROR enable of %s at %0.3f ns belongs to no read", enable_macro[e], enable_time[e]);
        end
      end
    end

    foreach (count[i]) begin
      if (read_measure[i] == ISOLATED) begin
        isolated_max = count[i] > isolated_max ? count[i] : isolated_max;
      end else begin
        stream_max = count[i] > stream_max ? count[i] : stream_max;
        stream_total += count[i];
        stream_counted++;
      end
    end
  endfunction

  function automatic void report();
    int limit = 3;
    bit passed;
    string names [4] = '{"data", "secded", "bch", "tag"};
    void'($value$plusargs("limit=%d", limit));
    attribute();
    foreach (offset_of_kind[kind]) begin
      if (offset_of_kind[kind] >= 0) begin
        $display("%s macros are enabled at edge k+%0d of a read accepted at edge k", names[kind], offset_of_kind[kind]);
      end
    end
    foreach (stream_by_kind[kind]) begin
      $display("stream enables of %s macros: %0d", names[kind], stream_by_kind[kind]);
    end
    $display("FIGURE macro_enables_isolated_max %0d", isolated_max);
    $display("FIGURE macro_enables_stream_max %0d", stream_max);
    $display("FIGURE macro_enables_stream_mean %0.3f", stream_counted != 0 ? real'(stream_total) / stream_counted : 0.0);
    $display("FIGURE macro_enables_stream_reads %0d", stream_counted);
    $display("FIGURE macro_enables_unattributed %0d", unattributed);
    passed = 1'b1;
    if (errors != 0 || unknown_enables != 0) begin
      $display("FAIL %0d errors, %0d enables with ce_in unknown", errors, unknown_enables);
      passed = 1'b0;
    end
    if (stream_counted != stream_reads || read_accepted.size() != stream_reads + ISOLATED_READS) begin
      $display("FAIL %0d of %0d stream reads and %0d reads in all were answered", stream_counted, stream_reads, read_accepted.size());
      passed = 1'b0;
    end
    if (isolated_max > limit || stream_max > limit) begin
      $display("FAIL a clean read enabled %0d macros, more than %0d", isolated_max > stream_max ? isolated_max : stream_max, limit);
      passed = 1'b0;
    end
    if (unattributed != 0) begin
      $display("FAIL %0d macro enables belong to no read", unattributed);
      passed = 1'b0;
    end
    if (passed) begin
      $display("MACRO-ENABLES PASS");
    end else begin
      $display("MACRO-ENABLES FAIL");
    end
  endfunction

  initial begin
    void'($value$plusargs("stream_reads=%d", stream_reads));

    // resets, the ring's first, each longer than four cycles of its clock
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
    end
    $display("BIST ended at %0.1f ns", $realtime);

    // both sectors of every way in a few sets, each line clean after BIST
    for (int set = 0; set < FILLED_SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int sector = 0; sector < 2; sector++) begin
          issue(OP_FILL, address_of(set, way, sector), pattern_of(set, way, sector), SETUP);
        end
      end
    end
    drain();

    // reads alone in the pipeline, one for each way and sector
    for (int i = 0; i < ISOLATED_READS; i++) begin
      issue(OP_READ, address_of(i % FILLED_SETS, i / 2, i % 2), '0, ISOLATED);
      drain();
    end

    // reads back to back over every filled line
    for (int i = 0; i < stream_reads; i++) begin
      issue(OP_READ, address_of((i * 5) % FILLED_SETS, (i * 3) % WAYS, (i / WAYS) % 2), '0, STREAM);
    end
    drain();

    finished = 1'b1;
    report();
    $finish;
  end

endmodule
