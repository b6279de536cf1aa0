module rsp_queue
  import llc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int ID_BITS = 3
) (
  input  logic               clk,
  input  logic               queue_clk,
  input  logic               free_clk,
  input  logic               rst_n,

  // write data
  input  logic               store_valid,
  input  logic [ID_BITS-1:0] store_id,
  input  logic [255:0]       store_data,
  input  logic [31:0]        store_mask,

  // completions from stage C and from the bch unit
  input  logic               c_valid,
  input  logic [ID_BITS-1:0] c_id,
  input  status_t            c_status,
  input  logic [255:0]       c_data,
  input  logic               b_valid,
  input  logic [ID_BITS-1:0] b_id,
  input  status_t            b_status,
  input  logic               b_uncorrectable,
  input  logic [255:0]       b_data,

  // write data read back
  input  logic [ID_BITS-1:0] direct_id,
  output logic [255:0]       direct_data,
  input  logic [ID_BITS-1:0] merge_id,
  output logic [255:0]       merge_data,
  output logic [31:0]        merge_mask,

  // response port
  output logic               rsp_valid,
  input  logic               rsp_ready,
  output logic [255:0]       rsp_data,
  output status_t            rsp_status,

  output logic               release_slot,
  output logic               event_corrected,
  output logic               event_uncorrectable,
  output logic               storage_active,
  output logic               busy
);

  logic [255:0]           slot_data [QUEUE_DEPTH];
  logic [31:0]            slot_mask [QUEUE_DEPTH];
  status_t                slot_status [QUEUE_DEPTH];
  logic                   slot_error [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] slot_done;
  logic [QUEUE_DEPTH-1:0] consumed;
  logic [ID_BITS-1:0]     head;
  logic                   r_error;

  logic                   head_done;
  logic                   c_head;
  logic                   b_head;
  logic                   head_ready;
  logic                   r_load;
  logic [255:0]           next_data;
  status_t                next_status;
  logic                   next_error;

  // a completion is always written and marked done, even when it also goes straight
  // out. the mark is taken back in the next cycle, after the head has moved on, so that
  // rsp_ready reaches no slot.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic store_here;
    logic c_here;
    logic b_here;

    assign store_here = store_valid & (store_id == ID_BITS'(slot));
    assign c_here = c_valid & (c_id == ID_BITS'(slot));
    assign b_here = b_valid & (b_id == ID_BITS'(slot));

    always_ff @(posedge queue_clk) begin
      if (store_here | c_here | b_here) begin
        slot_data[slot] <= store_here ? store_data : c_here ? c_data : b_data;
      end
    end

    always_ff @(posedge queue_clk) begin
      if (store_here) begin
        slot_mask[slot] <= store_mask;
      end
    end

    always_ff @(posedge queue_clk) begin
      if (c_here | b_here) begin
        slot_status[slot] <= status_t'(c_here ? c_status : b_status);
        slot_error[slot] <= ~c_here & b_uncorrectable;
      end
    end

    // on the free clock beside the east register, because rsp_ready reaches it and port registers must be
    // clocked near the mean arrival: behind the root gate alone it was clocked 82 ps after that mean
    always_ff @(posedge free_clk) begin
      if (!rst_n) begin
        consumed[slot] <= 1'b0;
      end else if (consumed[slot] | r_load) begin
        consumed[slot] <= r_load & (head == ID_BITS'(slot));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_done[slot] <= 1'b0;
      end else if (c_here | b_here | consumed[slot]) begin
        slot_done[slot] <= c_here | b_here;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (32'(store_here) + 32'(c_here) + 32'(b_here) <= 1);
      end
    end
  end

  assign storage_active = store_valid | c_valid | b_valid;

  // read ports
  assign direct_data = slot_data[direct_id];
  assign merge_data = slot_data[merge_id];
  assign merge_mask = slot_mask[merge_id];

  // head, done or completing now
  assign head_done = slot_done[head];
  assign c_head = c_valid & (c_id == head);
  assign b_head = b_valid & (b_id == head);
  assign head_ready = head_done | c_head | b_head;

  // rsp_ready acts in its own cycle on the east register and the head
  assign r_load = head_ready & (~rsp_valid | rsp_ready);

  always_comb begin
    if (head_done) begin
      next_data = slot_data[head];
      next_status = slot_status[head];
      next_error = slot_error[head];
    end else if (c_head) begin
      next_data = c_data;
      next_status = c_status;
      next_error = 1'b0;
    end else begin
      next_data = b_data;
      next_status = b_status;
      next_error = b_uncorrectable;
    end
  end

  // the east register sits ahead of the root gate, on a short branch of the free clock.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (r_load | (rsp_valid & rsp_ready)) begin
      rsp_valid <= r_load;
    end
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      rsp_status <= ST_OK;
    end else if (r_load) begin
      rsp_status <= next_status;
    end
  end

  always_ff @(posedge free_clk) begin
    if (r_load) begin
      rsp_data <= next_data;
      r_error <= next_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (r_load) begin
      head <= (head == ID_BITS'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
    end
  end

  assign release_slot = r_load;

  // events count transferred responses. they are clocked by the free clock, as the consumed flags are,
  // because rsp_ready reaches them: behind the root and queue gates they were clocked 59 ps after the
  // port registers' mean arrival at 870 ps, against sign-off's 43.5 ps
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else if (event_corrected | event_uncorrectable | rsp_valid) begin
      event_corrected <= rsp_valid & rsp_ready & (rsp_status == ST_CORRECTED);
      event_uncorrectable <= rsp_valid & rsp_ready & r_error;
    end
  end

  assign busy = rsp_valid | (|slot_done) | (|consumed) | event_corrected | event_uncorrectable;

endmodule
