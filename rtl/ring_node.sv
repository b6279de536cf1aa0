module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // register access towards the core, through handshake_sync
  output logic        access_start,
  input  logic        access_idle,
  input  logic        access_done,
  input  logic        access_refused,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    MODE_FORWARD,
    MODE_TAKE,
    MODE_DROP
  } mode_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_READY,
    STATE_SEND
  } state_t;

  state_t      state;
  mode_t       frame_mode;
  mode_t       word_mode;
  logic [1:0]  position;
  logic [1:0]  reply_index;
  logic        frame_write;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  logic        reply_error;

  logic        first_word;
  logic        request_here;
  logic        address_valid;
  logic        take_load;
  logic        frame_complete;
  logic        local_error;
  logic        core_result;
  logic        result_valid;
  logic        result_load;
  logic        reply_start;
  logic        reply_load;
  logic        forward_load;
  logic        out_load;
  logic        out_valid;
  logic [15:0] reply_word;
  logic [15:0] forward_word;

  // frame position and what to do with the frame
  assign first_word = ring_in_valid & (position == 2'd0);
  assign request_here = ~ring_in_data[15] & (ring_in_data[5:0] == 6'd0);

  always_comb begin
    word_mode = frame_mode;
    if (position == 2'd0) begin
      if (state == STATE_SEND) begin
        word_mode = MODE_DROP;
      end else if (request_here & (state == STATE_IDLE)) begin
        word_mode = MODE_TAKE;
      end else if (request_here) begin
        word_mode = MODE_DROP;
      end else begin
        word_mode = MODE_FORWARD;
      end
    end
  end

  // the reset branch still follows frame bounds, so that the tail of a frame
  // that began during reset is dropped and a frame right after reset is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= ring_in_valid ? 2'd3 : 2'd0;
    end else if (ring_in_valid | (position != 2'd0)) begin
      if (!ring_in_valid) begin
        position <= 2'd0;
      end else if (position != 2'd3) begin
        position <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_mode <= MODE_DROP;
    end else if (first_word) begin
      frame_mode <= word_mode;
    end
  end

  // capture of a taken request
  assign take_load = ring_in_valid & (word_mode == MODE_TAKE) & (state == STATE_IDLE);
  assign frame_complete = take_load & (position == 2'd3);

  always_ff @(posedge clk) begin
    if (take_load & (position == 2'd0)) begin
      frame_write <= ring_in_data[14];
    end
  end

  always_ff @(posedge clk) begin
    if (take_load & (position == 2'd1)) begin
      frame_address <= ring_in_data;
    end
  end

  // frame_data holds the write data while the request is up, then the read data
  assign address_valid = frame_address[15:8] == 8'd0;
  assign local_error = (state == STATE_START) & ~address_valid;
  assign core_result = (state == STATE_WAIT) & access_done;
  assign result_load = local_error | core_result;
  assign result_valid = core_result & ~access_refused;

  always_ff @(posedge clk) begin
    if (take_load & (position == 2'd2)) begin
      frame_data[31:16] <= ring_in_data;
    end else if (result_load & ~frame_write) begin
      frame_data[31:16] <= result_valid ? access_read_data[31:16] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_load & (position == 2'd3)) begin
      frame_data[15:0] <= ring_in_data;
    end else if (result_load & ~frame_write) begin
      frame_data[15:0] <= result_valid ? access_read_data[15:0] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      reply_error <= result_valid ? access_error : 1'b1;
    end
  end

  // access towards the core
  assign access_start = (state == STATE_START) & address_valid & access_idle;
  assign access_write = frame_write;
  assign access_address = frame_address[7:0];
  assign access_write_data = frame_data;

  // the reply starts once the input has been idle for a cycle
  assign reply_start = (state == STATE_READY) & ~ring_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (frame_complete) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          if (local_error) begin
            state <= STATE_READY;
          end else if (access_start) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (result_load) begin
            state <= STATE_READY;
          end
        end
        STATE_READY: begin
          if (reply_start) begin
            state <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          if (reply_index == 2'd3) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_index <= 2'd0;
    end else if (reply_start | (state == STATE_SEND)) begin
      reply_index <= reply_start ? 2'd1 : reply_index + 2'd1;
    end
  end

  // reply words
  always_comb begin
    case (reply_start ? 2'd0 : reply_index)
      2'd0: reply_word = {1'b1, frame_write, reply_error, 13'd0};
      2'd1: reply_word = frame_address;
      2'd2: reply_word = frame_data[31:16];
      default: reply_word = frame_data[15:0];
    endcase
  end

  // forwarded words, a request losing one hop
  always_comb begin
    forward_word = ring_in_data;
    if ((position == 2'd0) & ~ring_in_data[15]) begin
      forward_word[5:0] = ring_in_data[5:0] - 6'd1;
    end
  end

  // output register
  assign reply_load = reply_start | (state == STATE_SEND);
  assign forward_load = ring_in_valid & (word_mode == MODE_FORWARD);
  assign out_load = reply_load | forward_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_valid | out_load) begin
      out_valid <= out_load;
    end
  end

  // the reset gates the valid so that it drops at the edge where the synchronized
  // reset is asserted, one edge before the register clears.
  assign ring_out_valid = out_valid & rst_n;

  always_ff @(posedge clk) begin
    if (out_load) begin
      ring_out_data <= reply_load ? reply_word : forward_word;
    end
  end

endmodule
