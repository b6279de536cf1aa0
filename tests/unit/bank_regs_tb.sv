module bank_regs_tb;

  import llc_pkg::*;

  localparam int COUNTERS = 5;
  localparam int COUNTER_MAX = 65535;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_CE_COUNT = 8'h04;
  localparam logic [31:0] ID_VALUE = {16'h11C0, 8'(BCH_LANES), 8'h02};
  localparam int STATUS_SATURATED = 4;
  localparam int STATUS_UE_PENDING = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic access_start = 1'b0;
  logic access_finish;
  logic access_write = 1'b0;
  logic [7:0] access_address = '0;
  logic [31:0] access_write_data = '0;
  logic [31:0] access_read_data;
  logic access_error;
  logic regs_pending;
  logic [COUNTERS-1:0] events = '0;
  logic [63:0] lost_clear;
  logic maint_req;
  logic [5:0] maint_set;
  logic maint_retire;
  logic scan_ack;
  logic bist_start;

  // events in the order of the counters at 0x04 to 0x08
  localparam int EVENT_CORRECTED = 0;
  localparam int EVENT_UNCORRECTABLE = 1;
  localparam int EVENT_TAG_CORRECTED = 2;
  localparam int EVENT_TAG_RETIRED = 3;
  localparam int EVENT_REPLAY = 4;

  bank_regs dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .access_start       (access_start),
    .access_finish      (access_finish),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .regs_pending       (regs_pending),
    .event_corrected    (events[EVENT_CORRECTED]),
    .event_uncorrectable(events[EVENT_UNCORRECTABLE]),
    .event_tag_corrected(events[EVENT_TAG_CORRECTED]),
    .event_tag_retired  (events[EVENT_TAG_RETIRED]),
    .event_replay       (events[EVENT_REPLAY]),
    .lost_bits          (64'd0),
    .lost_clear         (lost_clear),
    .maint_req          (maint_req),
    .maint_set          (maint_set),
    .maint_retire       (maint_retire),
    .maint_ack          (1'b0),
    .maint_entries      (232'd0),
    .scan_req           (1'b0),
    .scan_set           (6'd0),
    .scan_ack           (scan_ack),
    .bist_start         (bist_start),
    .bist_refused       (1'b0),
    .bist_done          (1'b0),
    .bist_running       (1'b0),
    .bist_weak_count    (10'd0),
    .bist_disabled_count(10'd0)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // expected state
  int count [COUNTERS];
  bit pending = 1'b0;

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  function automatic logic [31:0] expected_status();
    logic [31:0] status;
    status = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      status[STATUS_SATURATED] |= (count[index] == COUNTER_MAX);
    end
    status[STATUS_UE_PENDING] = pending;
    return status;
  endfunction

  // events held high for a number of cycles, each cycle one event
  task automatic raise_events(logic [COUNTERS-1:0] which, int cycles);
    @(negedge clk);
    events = which;
    repeat (cycles) @(negedge clk);
    events = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (which[index]) begin
        count[index] = (count[index] + cycles > COUNTER_MAX) ? COUNTER_MAX : count[index] + cycles;
      end
    end
    if (which[EVENT_UNCORRECTABLE] && cycles > 0) begin
      pending = 1'b1;
    end
  endtask

  // A register access as the ring crossing delivers it: access_start for one cycle, one wake
  // cycle, then the decode cycle whose closing edge loads the reply. An uncorrectable event can
  // be raised in the cycle that closes at the answer edge plus offset (-1, 0 or 1).
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                        output logic error, input bit with_event = 1'b0, input int offset = 0);
    @(negedge clk);
    access_start = 1'b1;
    access_write = write;
    access_address = address;
    access_write_data = data;

    @(negedge clk);
    access_start = 1'b0;
    expect_true(regs_pending && !access_finish, $sformatf("access %02h waits one cycle before its decode", address));
    if (with_event && offset == -1) begin
      events[EVENT_UNCORRECTABLE] = 1'b1;
    end

    @(negedge clk);
    events[EVENT_UNCORRECTABLE] = 1'b0;
    expect_true(access_finish === 1'b1, $sformatf("access %02h is answered in its decode cycle", address));
    if (with_event && offset == 0) begin
      events[EVENT_UNCORRECTABLE] = 1'b1;
    end

    @(negedge clk);
    events[EVENT_UNCORRECTABLE] = 1'b0;
    read_data = access_read_data;
    error = access_error;
    if (with_event && offset == 1) begin
      events[EVENT_UNCORRECTABLE] = 1'b1;
      @(negedge clk);
      events[EVENT_UNCORRECTABLE] = 1'b0;
    end
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    logic error;
    access(1'b0, address, '0, value, error);
    expect_true(!error && value === expected, $sformatf("%s: register %02h reads %08h error %0d, expected %08h", what, address, value, error, expected));
  endtask

  // a STATUS read returns UE_PENDING and clears it
  task automatic check_status(string what);
    check_read(ADDRESS_STATUS, expected_status(), what);
    pending = 1'b0;
  endtask

  task automatic check_counter(int index, string what);
    check_read(ADDRESS_CE_COUNT + 8'(index), 32'(count[index]), what);
  endtask

  task automatic clear_counter(int index);
    logic [31:0] value;
    logic error;
    access(1'b1, ADDRESS_CE_COUNT + 8'(index), 32'hFFFF_FFFF, value, error);
    expect_true(!error, $sformatf("write of counter %0d is accepted", index));
    count[index] = 0;
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < COUNTERS; index++) begin
      count[index] = 0;
    end
    pending = 1'b0;
  endtask

  // every counter to 65535 alone: SATURATED one event short of it, at it, held there, and after the clear
  task automatic run_saturation();
    for (int index = 0; index < COUNTERS; index++) begin
      string name;
      name = $sformatf("counter %0d", index);
      for (int other = 0; other < COUNTERS; other++) begin
        clear_counter(other);
      end
      check_status({name, " before"});

      raise_events(1 << index, COUNTER_MAX - 1);
      check_counter(index, {name, " one short of 65535"});
      check_status({name, " one short of 65535"});
      raise_events(1 << index, 1);
      check_counter(index, {name, " at 65535"});
      check_status({name, " at 65535"});
      raise_events(1 << index, 3);
      check_counter(index, {name, " held at 65535"});
      check_status({name, " held at 65535"});
      for (int other = 0; other < COUNTERS; other++) begin
        if (other != index) begin
          check_counter(other, {name, " alone"});
        end
      end
      clear_counter(index);
      check_counter(index, {name, " cleared"});
      check_status({name, " cleared"});
    end

    // an uncorrectable event still sets UE_PENDING once UE_COUNT holds at 65535
    raise_events(1 << EVENT_UNCORRECTABLE, COUNTER_MAX);
    check_status("UE_COUNT saturated");
    raise_events(1 << EVENT_UNCORRECTABLE, 1);
    expect_true(pending, "uncorrectable event at 65535");
    check_status("uncorrectable event at 65535");
    check_status("read after the one that returned UE_PENDING");
    clear_counter(EVENT_UNCORRECTABLE);

    // all five at once, cleared one by one
    raise_events('1, COUNTER_MAX);
    for (int index = 0; index < COUNTERS; index++) begin
      check_status($sformatf("five saturated, %0d cleared", index));
      clear_counter(index);
    end
    check_status("all five cleared");
  endtask

  task automatic run_pending();
    logic [31:0] value;
    logic error;

    // set, kept by other accesses, cleared by the STATUS read that returns it
    check_status("before UE_PENDING");
    raise_events(1 << EVENT_UNCORRECTABLE, 1);
    check_read(ADDRESS_ID, ID_VALUE, "ID with UE_PENDING set");
    check_counter(EVENT_UNCORRECTABLE, "UE_COUNT with UE_PENDING set");
    access(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, value, error);
    expect_true(error === 1'b1, "a write of STATUS gets an error reply");
    clear_counter(EVENT_CORRECTED);
    check_status("UE_PENDING after other accesses");
    check_status("UE_PENDING after the read that returned it");

    // other events never set it
    for (int index = 0; index < COUNTERS; index++) begin
      if (index != EVENT_UNCORRECTABLE) begin
        raise_events(1 << index, 2);
        check_status($sformatf("after event %0d alone", index));
      end
    end

    // an uncorrectable event a cycle before, in and after the decode cycle, with UE_PENDING
    // clear and set beforehand
    for (int preset = 0; preset < 2; preset++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        string what;
        logic [31:0] expected;
        what = $sformatf("STATUS read with UE_PENDING %0d and an event at offset %0d", preset, offset);
        if (preset != 0) begin
          raise_events(1 << EVENT_UNCORRECTABLE, 1);
        end
        if (offset < 0) begin
          pending = 1'b1;
        end
        expected = expected_status();
        access(1'b0, ADDRESS_STATUS, '0, value, error, 1'b1, offset);
        count[EVENT_UNCORRECTABLE] += 1;
        pending = (offset >= 0);
        expect_true(!error && value === expected, $sformatf("%s: reads %08h, expected %08h", what, value, expected));
        check_status({what, ", read again"});
      end
    end

    // the core reset clears it
    raise_events(1 << EVENT_UNCORRECTABLE, 1);
    reset_core();
    check_status("after a core reset");
    check_counter(EVENT_UNCORRECTABLE, "after a core reset");
  endtask

  initial begin
    for (int index = 0; index < COUNTERS; index++) begin
      count[index] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    check_read(ADDRESS_ID, ID_VALUE, "ID");
    check_status("after reset");
    run_saturation();
    run_pending();

    $display("bank_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bank_regs_tb failed");
    end
    $finish;
  end

endmodule
