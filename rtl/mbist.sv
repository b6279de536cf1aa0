module mbist
  import llc_pkg::*;
#(
  parameter int RESULT_LATENCY = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // pipeline control
  input  logic            pipeline_empty,
  output logic            bist_active,
  output logic            bist_hold_requests,
  output logic            bist_busy,

  // data side, the same command to all four tiles
  output logic            bist_data_ce,
  output logic            bist_data_we,
  output logic [7:0]      bist_data_addr,
  output logic            bist_data_value,
  input  logic [3:0][3:0] tile_fail_any,
  input  logic [3:0][3:0] tile_fail_multi,

  // tag side
  output logic            bist_tag_ce,
  output logic            bist_tag_we,
  output logic [5:0]      bist_tag_addr,
  output logic            bist_tag_value,
  output logic            bist_tag_flag_write,
  output logic [15:0]     bist_tag_flags,
  input  logic [7:0]      tag_fail_any,
  input  logic [7:0]      tag_fail_multi,

  // entry-disable bits
  output logic            bist_disable_clear_all,
  output logic            bist_disable_write,
  output logic [5:0]      bist_disable_set,
  output logic [7:0]      bist_disable_ways,

  // dirty-line scan, through the maintenance port of bank_regs
  output logic            scan_req,
  output logic [5:0]      scan_set,
  input  logic            scan_ack,
  input  logic [231:0]    maint_entries,
  input  logic            lost_any,

  // bank_regs
  input  logic            bist_start,
  output logic            bist_refused,
  output logic            bist_done,
  output logic [9:0]      weak_count,
  output logic [9:0]      disabled_count
);

  localparam int LAST = RESULT_LATENCY - 1;
  localparam int FLAG_STEP = 16 + RESULT_LATENCY;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HOLD,
    PHASE_SCAN,
    PHASE_CLEAR,
    PHASE_MARCH,
    PHASE_CLASSIFY,
    PHASE_FINISH
  } phase_t;

  phase_t      phase;
  logic        ring_request;
  logic [1:0]  hold_count;
  logic        march_tag;
  logic [2:0]  element;
  logic        operation;
  logic [7:0]  address;
  logic [4:0]  step;
  logic        command_classify;

  logic [7:0]  march_fail [64];
  logic [7:0]  tag_march_fail [8];
  logic [3:0]  zero_any [4];
  logic [7:0]  line_multi;
  logic [7:0]  line_any;
  logic [7:0]  tag_zero_any;
  logic [7:0]  tag_bad;
  logic        tag_pass_fail;
  logic [7:0]  set_march_fail;
  logic        set_tag_march_fail;

  logic        issue_data_read;
  logic        issue_tag_read;
  logic        issue_classify;
  logic        issue_value;
  logic [7:0]  issue_row;
  logic        result_data_read [1:LAST];
  logic        result_tag_read [1:LAST];
  logic        result_classify [1:LAST];
  logic        result_value [1:LAST];
  logic [7:0]  result_row [1:LAST];

  logic        start_accept;
  logic        hold_ready;
  logic        scan_blocked;
  logic        scan_last;
  logic        scan_end;
  logic        scan_refuse;
  logic        refuse;
  logic        march_pair;
  logic        march_down;
  logic        march_we;
  logic        march_value;
  logic [7:0]  march_last;
  logic        element_end;
  logic        march_end;
  logic        classify_ops;
  logic        classify_tag_ops;
  logic        flag_step;
  logic        classify_end;
  logic        finish_end;
  logic        clear;
  logic        command_enable;
  logic        next_data_ce;
  logic        next_data_we;
  logic        next_data_value;
  logic [7:0]  next_data_addr;
  logic        next_tag_ce;
  logic        next_tag_we;
  logic        next_tag_value;
  logic [5:0]  next_tag_addr;
  logic [7:0]  set_bad_entries;
  logic [7:0]  set_disabled;
  logic [7:0]  set_weak;
  logic [15:0] set_flags;
  logic [3:0]  set_weak_count;
  logic [3:0]  set_disabled_count;
  logic        record_march_data;
  logic        record_march_tag;
  logic        record_zeros;
  logic        record_ones;
  logic        record_tag_zeros;
  logic        record_tag_ones;
  logic [5:0]  record_set;
  logic [7:0]  march_new;
  logic        march_record;
  logic [5:0]  march_record_set;
  logic [7:0]  march_record_bits;
  logic [5:0]  march_select;
  logic [7:0]  march_row;
  logic [2:0]  tag_march_select;
  logic [7:0]  tag_march_group;

  logic        stage_clk;
  logic        stage_enable;

  // stage gate on the free clock, open while a run, a start, a refusal or a scan read is under way;
  // every term is a flip-flop or a decode of flip-flops of this unit or of bank_regs
  assign stage_enable = ~rst_n | bist_busy | bist_active | bist_data_ce | bist_tag_ce | bist_refused | scan_req | scan_ack | march_record | bist_start;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // outputs decoded from the phase
  assign bist_busy = phase != PHASE_IDLE;
  assign bist_hold_requests = phase != PHASE_IDLE;
  assign bist_disable_clear_all = phase == PHASE_CLEAR;
  assign bist_done = finish_end;
  assign bist_disable_set = bist_tag_addr;
  assign scan_set = address[5:0];

  assign clear = phase == PHASE_CLEAR;

  // phase conditions
  assign start_accept = bist_start & (phase == PHASE_IDLE);
  assign hold_ready = (hold_count == 2'd2) & pipeline_empty;

  // a row blocks bist when an entry is enabled, valid and dirty, or when an entry is
  // uncorrectable and not yet disabled, because the pipeline retires it and marks its set lost.
  always_comb begin
    scan_blocked = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (~maint_entries[29 * way + 28] & ~maint_entries[29 * way + 26] & ~maint_entries[29 * way + 25]
          & (maint_entries[29 * way + 21] | maint_entries[29 * way + 22]) & maint_entries[29 * way + 23]) begin
        scan_blocked = 1'b1;
      end
      if (maint_entries[29 * way + 28] & ~maint_entries[29 * way + 26]) begin
        scan_blocked = 1'b1;
      end
    end
  end

  // every row is read, so that every damaged entry is retired before bist is refused
  assign scan_last = address[5:0] == 6'd63;
  assign scan_end = (phase == PHASE_SCAN) & scan_req & scan_ack & scan_last;
  assign refuse = scan_refuse | scan_blocked | lost_any;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      scan_refuse <= 1'b0;
    end else if ((phase == PHASE_HOLD) | (scan_req & scan_ack)) begin
      scan_refuse <= (phase != PHASE_HOLD) & (scan_refuse | scan_blocked);
    end
  end

  // march c- on the tag rows, then on the data rows
  assign march_pair = (element != 3'd0) & (element != 3'd5);
  assign march_down = (element == 3'd3) | (element == 3'd4);
  assign march_we = (element == 3'd0) | (march_pair & operation);
  assign march_value = march_we ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign march_last = march_tag ? 8'd63 : 8'd255;
  assign element_end = (~march_pair | operation) & (march_down ? (address == 8'd0) : (address == march_last));
  assign march_end = (phase == PHASE_MARCH) & element_end & (element == 3'd5) & ~march_tag;

  // classification, one set at a time
  assign classify_ops = (phase == PHASE_CLASSIFY) & (step < 5'd16);
  assign classify_tag_ops = (phase == PHASE_CLASSIFY) & (step < 5'd4);
  assign flag_step = (phase == PHASE_CLASSIFY) & (step == 5'(FLAG_STEP));
  assign classify_end = flag_step & (address[5:0] == 6'd63);
  assign finish_end = (phase == PHASE_FINISH) & (step == 5'(RESULT_LATENCY));

  // phase
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      phase <= PHASE_HOLD;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_accept) begin
            phase <= PHASE_HOLD;
          end
        end
        PHASE_HOLD: begin
          if (hold_ready & ring_request) begin
            phase <= PHASE_SCAN;
          end else if (hold_ready) begin
            phase <= PHASE_CLEAR;
          end
        end
        PHASE_SCAN: begin
          if (scan_end) begin
            phase <= refuse ? PHASE_IDLE : PHASE_CLEAR;
          end
        end
        PHASE_CLEAR: begin
          phase <= PHASE_MARCH;
        end
        PHASE_MARCH: begin
          if (march_end) begin
            phase <= PHASE_CLASSIFY;
          end
        end
        PHASE_CLASSIFY: begin
          if (classify_end) begin
            phase <= PHASE_FINISH;
          end
        end
        PHASE_FINISH: begin
          if (finish_end) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // a bist after reset skips the dirty-line scan
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      ring_request <= 1'b0;
    end else if (start_accept) begin
      ring_request <= 1'b1;
    end else if (clear) begin
      ring_request <= 1'b0;
    end
  end

  // requests taken at the edge where the hold rises are still on their way in,
  // so pipeline_empty is believed only from the third cycle of the hold.
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else if (start_accept) begin
      hold_count <= 2'd0;
    end else if ((phase == PHASE_HOLD) & (hold_count != 2'd2)) begin
      hold_count <= hold_count + 2'd1;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else if (clear | finish_end) begin
      bist_active <= clear;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else if (bist_refused | bist_start | scan_ack) begin
      bist_refused <= (bist_start & ~start_accept) | (scan_end & refuse);
    end
  end

  // one maintenance read at a time, with a gap after each acknowledge
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      scan_req <= 1'b0;
    end else if ((phase == PHASE_SCAN) | scan_req) begin
      scan_req <= (phase == PHASE_SCAN) & ~(scan_req & scan_ack);
    end
  end

  // row, set and step counters
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      address <= 8'd0;
    end else if ((phase == PHASE_HOLD) | clear | march_end) begin
      address <= 8'd0;
    end else if ((phase == PHASE_SCAN) & scan_req & scan_ack) begin
      address <= address + 8'd1;
    end else if ((phase == PHASE_MARCH) & (~march_pair | operation)) begin
      if (element_end) begin
        address <= ((element == 3'd2) | (element == 3'd3)) ? march_last : 8'd0;
      end else begin
        address <= march_down ? address - 8'd1 : address + 8'd1;
      end
    end else if (flag_step) begin
      address <= address + 8'd1;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      march_tag <= 1'b1;
      element <= 3'd0;
    end else if (clear) begin
      march_tag <= 1'b1;
      element <= 3'd0;
    end else if ((phase == PHASE_MARCH) & element_end) begin
      march_tag <= march_tag & (element != 3'd5);
      element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      operation <= 1'b0;
    end else if (clear) begin
      operation <= 1'b0;
    end else if ((phase == PHASE_MARCH) & march_pair) begin
      operation <= ~operation;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (march_end | flag_step) begin
      step <= 5'd0;
    end else if ((phase == PHASE_CLASSIFY) | (phase == PHASE_FINISH)) begin
      step <= step + 5'd1;
    end
  end

  // next macro command
  always_comb begin
    next_data_ce = 1'b0;
    next_data_we = 1'b0;
    next_data_value = 1'b0;
    next_data_addr = address;
    next_tag_ce = 1'b0;
    next_tag_we = 1'b0;
    next_tag_value = 1'b0;
    next_tag_addr = address[5:0];
    if (phase == PHASE_MARCH) begin
      next_data_ce = ~march_tag;
      next_data_we = march_we;
      next_data_value = march_value;
      next_tag_ce = march_tag;
      next_tag_we = march_we;
      next_tag_value = march_value;
    end
    if (classify_ops) begin
      next_data_ce = 1'b1;
      next_data_we = ~step[0];
      next_data_value = step[1];
      next_data_addr = {step[3], address[5:0], step[2]};
    end
    if (classify_tag_ops) begin
      next_tag_ce = 1'b1;
      next_tag_we = ~step[0];
      next_tag_value = step[1];
    end
    if (flag_step) begin
      next_tag_ce = 1'b1;
      next_tag_we = 1'b1;
    end
  end

  assign command_enable = bist_busy | bist_data_ce | bist_tag_ce;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      bist_data_ce <= 1'b0;
      bist_data_we <= 1'b0;
      bist_tag_ce <= 1'b0;
      bist_tag_we <= 1'b0;
      bist_tag_flag_write <= 1'b0;
      bist_disable_write <= 1'b0;
    end else if (command_enable) begin
      bist_data_ce <= next_data_ce;
      bist_data_we <= next_data_we;
      bist_tag_ce <= next_tag_ce;
      bist_tag_we <= next_tag_we;
      bist_tag_flag_write <= flag_step;
      bist_disable_write <= flag_step;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (next_data_ce) begin
      bist_data_value <= next_data_value;
      bist_data_addr <= next_data_addr;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (next_tag_ce) begin
      bist_tag_value <= next_tag_value;
      bist_tag_addr <= next_tag_addr;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (next_data_ce | next_tag_ce) begin
      command_classify <= phase == PHASE_CLASSIFY;
    end
  end

  // what each read was, until its compare result arrives
  // the issue signals stay apart from the stage arrays, because Yosys read an
  // array whose first element was combinational as one more register stage
  assign issue_data_read = bist_data_ce & ~bist_data_we;
  assign issue_tag_read = bist_tag_ce & ~bist_tag_we;
  assign issue_classify = command_classify;
  assign issue_value = bist_data_ce ? bist_data_value : bist_tag_value;
  assign issue_row = bist_data_ce ? bist_data_addr : {2'd0, bist_tag_addr};

  for (genvar stage = 1; stage < RESULT_LATENCY; stage++) begin : g_result
    logic       data_read_in;
    logic       tag_read_in;
    logic       classify_in;
    logic       value_in;
    logic [7:0] row_in;

    if (stage == 1) begin : g_first
      assign data_read_in = issue_data_read;
      assign tag_read_in = issue_tag_read;
      assign classify_in = issue_classify;
      assign value_in = issue_value;
      assign row_in = issue_row;
    end else begin : g_later
      assign data_read_in = result_data_read[stage - 1];
      assign tag_read_in = result_tag_read[stage - 1];
      assign classify_in = result_classify[stage - 1];
      assign value_in = result_value[stage - 1];
      assign row_in = result_row[stage - 1];
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        result_data_read[stage] <= 1'b0;
        result_tag_read[stage] <= 1'b0;
      end else if (bist_active) begin
        result_data_read[stage] <= data_read_in;
        result_tag_read[stage] <= tag_read_in;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (data_read_in | tag_read_in) begin
        result_classify[stage] <= classify_in;
        result_value[stage] <= value_in;
        result_row[stage] <= row_in;
      end
    end
  end

  // compare results of the read that the last stage describes
  assign record_march_data = result_data_read[LAST] & ~result_classify[LAST];
  assign record_march_tag = result_tag_read[LAST] & ~result_classify[LAST];
  assign record_zeros = result_data_read[LAST] & result_classify[LAST] & ~result_value[LAST];
  assign record_ones = result_data_read[LAST] & result_classify[LAST] & result_value[LAST];
  assign record_tag_zeros = result_tag_read[LAST] & result_classify[LAST] & ~result_value[LAST];
  assign record_tag_ones = result_tag_read[LAST] & result_classify[LAST] & result_value[LAST];
  assign record_set = result_row[LAST][6:1];

  // march fails, one bit a line and one a tag row
  for (genvar tile = 0; tile < 4; tile++) begin : g_march_new
    assign march_new[2 * tile] = (|tile_fail_any[tile]) & ~result_row[LAST][7];
    assign march_new[2 * tile + 1] = (|tile_fail_any[tile]) & result_row[LAST][7];
  end

  // a data fail is noted a cycle later, which keeps the row read-back off the compare path
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      march_record <= 1'b0;
    end else if (march_record | record_march_data) begin
      march_record <= record_march_data & (|march_new);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (record_march_data) begin
      march_record_set <= record_set;
      march_record_bits <= march_new;
    end
  end

  // each group reloads from the row that the select reads back, rather than from
  // its own outputs, so that synthesis keeps its enable and gives it a clock gate.
  assign march_select = march_record ? march_record_set : address[5:0];
  assign march_row = march_fail[march_select];
  assign tag_march_select = record_march_tag ? result_row[LAST][5:3] : address[5:3];
  assign tag_march_group = tag_march_fail[tag_march_select];

  for (genvar set = 0; set < 64; set++) begin : g_march_fail
    always_ff @(posedge stage_clk) begin
      if (clear | (march_record & (march_record_set == 6'(set)))) begin
        march_fail[set] <= clear ? 8'd0 : march_row | march_record_bits;
      end
    end
  end

  for (genvar group = 0; group < 8; group++) begin : g_tag_march_fail
    always_ff @(posedge stage_clk) begin
      if (clear | (record_march_tag & (result_row[LAST][5:3] == 3'(group)) & (|tag_fail_any))) begin
        tag_march_fail[group] <= clear ? 8'd0 : tag_march_group | (8'd1 << result_row[LAST][2:0]);
      end
    end
  end

  // failing bits of each word over the zeros and the ones read of its row
  for (genvar tile = 0; tile < 4; tile++) begin : g_classify
    always_ff @(posedge stage_clk) begin
      if (record_zeros) begin
        zero_any[tile] <= tile_fail_any[tile];
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_line
      localparam int WAY = 2 * tile + half;
      logic line_record;
      assign line_record = (record_zeros | record_ones) & (result_row[LAST][7] == 1'(half));

      always_ff @(posedge stage_clk) begin
        if (clear | flag_step) begin
          line_multi[WAY] <= 1'b0;
          line_any[WAY] <= 1'b0;
        end else if (line_record) begin
          if (record_zeros) begin
            line_multi[WAY] <= line_multi[WAY] | (|tile_fail_multi[tile]);
          end else begin
            line_multi[WAY] <= line_multi[WAY] | (|(tile_fail_multi[tile] | (tile_fail_any[tile] & zero_any[tile])));
            line_any[WAY] <= line_any[WAY] | (|(tile_fail_any[tile] | zero_any[tile]));
          end
        end
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (record_tag_zeros) begin
      tag_zero_any <= tag_fail_any;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (clear | flag_step) begin
      tag_bad <= 8'd0;
    end else if (record_tag_zeros) begin
      tag_bad <= tag_bad | tag_fail_multi;
    end else if (record_tag_ones) begin
      tag_bad <= tag_bad | tag_fail_multi | (tag_fail_any & tag_zero_any);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (clear | flag_step) begin
      tag_pass_fail <= 1'b0;
    end else if ((record_tag_zeros | record_tag_ones) & (|tag_fail_any)) begin
      tag_pass_fail <= 1'b1;
    end
  end

  // march results of the set, taken early to keep the flag step short
  always_ff @(posedge stage_clk) begin
    if ((phase == PHASE_CLASSIFY) & (step == 5'd16)) begin
      set_march_fail <= march_row;
      set_tag_march_fail <= tag_march_group[address[2:0]];
    end
  end

  // classification of the set's eight lines
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      set_bad_entries[way] = tag_bad[way] | (set_tag_march_fail & ~tag_pass_fail);
      set_disabled[way] = line_multi[way] | (set_march_fail[way] & ~line_any[way]) | set_bad_entries[way];
      set_weak[way] = line_any[way] & ~set_disabled[way];
      set_flags[2 * way +: 2] = set_disabled[way] ? FLAG_DISABLED : set_weak[way] ? FLAG_WEAK : FLAG_CLEAN;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (flag_step) begin
      bist_tag_flags <= set_flags;
      bist_disable_ways <= set_bad_entries;
    end
  end

  // line counts, from the flags while they are being written
  always_comb begin
    set_weak_count = 4'd0;
    set_disabled_count = 4'd0;
    for (int way = 0; way < WAYS; way++) begin
      set_weak_count = set_weak_count + 4'(bist_tag_flags[2 * way +: 2] == FLAG_WEAK);
      set_disabled_count = set_disabled_count + 4'(bist_tag_flags[2 * way + 1]);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      weak_count <= 10'd0;
      disabled_count <= 10'd0;
    end else if (clear | bist_tag_flag_write) begin
      weak_count <= clear ? 10'd0 : weak_count + 10'(set_weak_count);
      disabled_count <= clear ? 10'd0 : disabled_count + 10'(set_disabled_count);
    end
  end

endmodule
