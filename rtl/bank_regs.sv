module bank_regs
  import llc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ring access, through handshake_sync
  input  logic         access_start,
  output logic         access_finish,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_write_data,
  output logic [31:0]  access_read_data,
  output logic         access_error,
  output logic         regs_pending,

  // events from the pipeline
  input  logic         event_corrected,
  input  logic         event_uncorrectable,
  input  logic         event_tag_corrected,
  input  logic         event_tag_retired,
  input  logic         event_replay,

  // lost sets
  input  logic [63:0]  lost_bits,
  output logic [63:0]  lost_clear,

  // maintenance read port of the pipeline
  output logic         maint_req,
  output logic [5:0]   maint_set,
  output logic         maint_retire,
  input  logic         maint_ack,
  input  logic [231:0] maint_entries,

  // mbist
  input  logic         scan_req,
  input  logic [5:0]   scan_set,
  output logic         scan_ack,
  output logic         bist_start,
  input  logic         bist_refused,
  input  logic         bist_done,
  input  logic         bist_running,
  input  logic [9:0]   bist_weak_count,
  input  logic [9:0]   bist_disabled_count
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h03;
  localparam logic [7:0] ADDRESS_CE_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_UE_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_TAG_CE_COUNT = 8'h06;
  localparam logic [7:0] ADDRESS_TAG_UE_COUNT = 8'h07;
  localparam logic [7:0] ADDRESS_REPLAY_COUNT = 8'h08;
  localparam logic [7:0] ADDRESS_LOST_LOW = 8'h09;
  localparam logic [7:0] ADDRESS_LOST_HIGH = 8'h0A;
  localparam logic [7:0] ADDRESS_MAP_SET = 8'h10;
  localparam logic [7:0] ADDRESS_FLAG_MAP = 8'h11;
  localparam logic [7:0] ADDRESS_ENTRY_SEL = 8'h12;
  localparam logic [7:0] ADDRESS_ENTRY = 8'h13;

  localparam int COUNTERS = 5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAKE,
    STATE_DECODE,
    STATE_MAINT,
    STATE_BIST
  } state_t;

  state_t        state;
  logic          request_write;
  logic [7:0]    request_address;
  logic [31:0]   request_data;
  logic [5:0]    map_set;
  logic [2:0]    entry_way;
  logic [5:0]    entry_set;
  logic          bist_ended;
  logic          bist_was_refused;
  logic          ue_pending;
  logic [15:0]   counter [COUNTERS];

  logic          decode;
  logic          decode_write;
  logic          decode_error;
  logic          decode_maint;
  logic          decode_bist;
  logic [31:0]   decode_data;
  logic          own_maint_req;
  logic          own_maint_ack;
  logic [31:0]   maint_data;
  logic          bist_answer;
  logic [31:0]   finish_data;
  logic          finish_error;
  logic [2:0]    counter_index;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic          saturated;
  logic          status_read;

  // request from the ring, captured once its request level has been synchronized
  always_ff @(posedge clk) begin
    if (access_start) begin
      request_write <= access_write;
      request_address <= access_address;
      request_data <= access_write_data;
    end
  end

  // one cycle passes in STATE_WAKE before anything reaches the pipeline,
  // because the root clock gate follows regs_pending through a flip-flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_start) begin
            state <= STATE_WAKE;
          end
        end
        STATE_WAKE: begin
          state <= STATE_DECODE;
        end
        STATE_DECODE: begin
          if (decode_maint) begin
            state <= STATE_MAINT;
          end else if (decode_bist) begin
            state <= STATE_BIST;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_MAINT: begin
          if (own_maint_ack) begin
            state <= STATE_IDLE;
          end
        end
        STATE_BIST: begin
          if (bist_answer) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign regs_pending = state != STATE_IDLE;

  // register decode
  assign counter_index = 3'(request_address - ADDRESS_CE_COUNT);
  assign decode = state == STATE_DECODE;
  assign decode_write = decode & request_write;

  always_comb begin
    decode_error = 1'b0;
    decode_maint = 1'b0;
    decode_bist = 1'b0;
    decode_data = 32'd0;
    case (request_address)
      ADDRESS_ID: begin
        decode_data = {16'h11C0, 8'(BCH_LANES), 8'h02};
        decode_error = request_write;
      end
      ADDRESS_CONTROL: begin
        decode_bist = request_write & request_data[0];
      end
      ADDRESS_STATUS: begin
        decode_data = {26'd0, ue_pending, saturated, |lost_bits, bist_was_refused, bist_ended, bist_running};
        decode_error = request_write;
      end
      ADDRESS_BIST_RESULT: begin
        decode_data = {6'd0, bist_disabled_count, 6'd0, bist_weak_count};
        decode_error = request_write;
      end
      ADDRESS_CE_COUNT, ADDRESS_UE_COUNT, ADDRESS_TAG_CE_COUNT, ADDRESS_TAG_UE_COUNT, ADDRESS_REPLAY_COUNT: begin
        decode_data = {16'd0, counter[counter_index]};
      end
      ADDRESS_LOST_LOW: begin
        decode_data = lost_bits[31:0];
      end
      ADDRESS_LOST_HIGH: begin
        decode_data = lost_bits[63:32];
      end
      ADDRESS_MAP_SET: begin
        decode_data = {26'd0, map_set};
      end
      ADDRESS_ENTRY_SEL: begin
        decode_data = {23'd0, entry_way, entry_set};
      end
      ADDRESS_FLAG_MAP, ADDRESS_ENTRY: begin
        decode_error = request_write | bist_running;
        decode_maint = ~decode_error;
      end
      default: begin
        decode_error = 1'b1;
      end
    endcase
    if (request_write) begin
      decode_data = 32'd0;
    end
  end

  // writable fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_set <= 6'd0;
    end else if (decode_write & (request_address == ADDRESS_MAP_SET)) begin
      map_set <= request_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_way <= 3'd0;
      entry_set <= 6'd0;
    end else if (decode_write & (request_address == ADDRESS_ENTRY_SEL)) begin
      entry_way <= request_data[8:6];
      entry_set <= request_data[5:0];
    end
  end

  // lost marks, cleared by the pipeline from this mask
  always_comb begin
    lost_clear = 64'd0;
    if (decode_write & (request_address == ADDRESS_CONTROL) & request_data[1]) begin
      lost_clear = {64{1'b1}};
    end
    if (decode_write & (request_address == ADDRESS_LOST_LOW)) begin
      lost_clear[31:0] = request_data;
    end
    if (decode_write & (request_address == ADDRESS_LOST_HIGH)) begin
      lost_clear[63:32] = request_data;
    end
  end

  // error counters, saturating
  assign counter_event = {event_replay, event_tag_retired, event_tag_corrected, event_uncorrectable, event_corrected};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign counter_clear[index] = decode_write & (request_address == ADDRESS_CE_COUNT + 8'(index));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= 16'd0;
      end else if (counter_clear[index] | (counter_event[index] & ~&counter[index])) begin
        counter[index] <= counter_clear[index] ? 16'd0 : counter[index] + 16'd1;
      end
    end
  end

  assign saturated = (&counter[0]) | (&counter[1]) | (&counter[2]) | (&counter[3]) | (&counter[4]);

  // uncorrectable data error since the last STATUS read that returned it
  assign status_read = decode & ~request_write & (request_address == ADDRESS_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ue_pending <= 1'b0;
    end else if (event_uncorrectable) begin
      ue_pending <= 1'b1;
    end else if (status_read) begin
      ue_pending <= 1'b0;
    end
  end

  // maintenance port, shared with the dirty-line scan of mbist
  assign own_maint_req = state == STATE_MAINT;
  assign maint_req = scan_req | own_maint_req;
  assign maint_set = scan_req ? scan_set : (request_address == ADDRESS_FLAG_MAP) ? map_set : entry_set;
  assign maint_retire = scan_req;
  assign scan_ack = maint_ack & scan_req;
  assign own_maint_ack = maint_ack & own_maint_req & ~scan_req;

  always_comb begin
    maint_data = 32'd0;
    if (request_address == ADDRESS_FLAG_MAP) begin
      for (int way = 0; way < WAYS; way++) begin
        if (maint_entries[29 * way + 28] | maint_entries[29 * way + 26] | maint_entries[29 * way + 25]) begin
          maint_data[2 * way +: 2] = FLAG_DISABLED;
        end else begin
          maint_data[2 * way +: 2] = maint_entries[29 * way + 24 +: 2];
        end
      end
    end else begin
      maint_data[28:0] = maint_entries[29 * entry_way +: 29];
    end
  end

  // bist requested by the ring
  assign bist_start = decode & decode_bist;
  assign bist_answer = (state == STATE_BIST) & (bist_refused | bist_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ended <= 1'b0;
    end else if (bist_done) begin
      bist_ended <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_was_refused <= 1'b0;
    end else if (bist_answer) begin
      bist_was_refused <= bist_refused;
    end
  end

  // reply, held while the acknowledge is up
  assign access_finish = (decode & ~decode_maint & ~decode_bist) | own_maint_ack | bist_answer;

  always_comb begin
    finish_data = decode_data;
    finish_error = decode_error;
    if (state == STATE_MAINT) begin
      finish_data = maint_data;
      finish_error = 1'b0;
    end else if (state == STATE_BIST) begin
      finish_data = 32'd0;
      finish_error = bist_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (access_finish) begin
      access_read_data <= finish_data;
      access_error <= finish_error;
    end
  end

  // the scan runs only while the ring waits for its bist, so the two never meet
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(scan_req && own_maint_req));
    end
  end

endmodule
