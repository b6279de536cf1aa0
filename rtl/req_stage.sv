module req_stage
  import llc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int ID_BITS = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  // request port
  input  logic               req_valid,
  output logic               req_ready,
  input  logic [39:0]        req_addr,
  input  logic [1:0]         req_op,
  input  logic [255:0]       req_wdata,
  input  logic [31:0]        req_mask,

  // acceptance limits
  input  logic               bist_active,
  input  logic               bist_hold_requests,
  input  logic               write_back_bubble,
  input  logic               release_slot,

  // write data for the response queue slot
  output logic               store_valid,
  output logic [ID_BITS-1:0] store_id,
  output logic [255:0]       store_data,
  output logic [31:0]        store_mask,

  // lookup request
  output logic               lookup_valid,
  output logic [20:0]        lookup_tag,
  output logic [5:0]         lookup_set,
  output logic               lookup_sector,
  output op_t                lookup_op,
  output logic               lookup_full,
  output logic [ID_BITS-1:0] lookup_id,
  input  logic               lookup_ready,

  // activity
  output logic               accepted,
  output logic               input_busy,
  output logic               slots_in_use
);

  typedef struct packed {
    logic [20:0]        tag;
    logic [5:0]         set;
    logic               sector;
    op_t                op;
    logic               full;
    logic [ID_BITS-1:0] id;
  } request_t;

  typedef struct packed {
    logic [20:0]        tag;
    logic [5:0]         set;
    logic               sector;
    op_t                op;
    logic [ID_BITS-1:0] id;
  } arrival_t;

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                  ready;
  logic                  capture_valid;
  arrival_t              capture_arrival;
  request_t              capture;
  logic [255:0]          capture_data;
  logic [31:0]           capture_mask;
  logic [1:0]            wait_count;
  request_t              wait_first;
  request_t              wait_second;
  logic [ID_BITS-1:0]    next_id;
  logic [COUNT_BITS-1:0] slot_count;
  logic                  release_q;

  logic                  data_load;
  logic                  lookup_from_wait;
  logic                  lookup_take;
  logic                  wait_pop;
  logic                  wait_push;
  logic [1:0]            wait_after_pop;
  logic [1:0]            wait_next;
  logic                  first_load;
  logic                  second_load;
  logic [COUNT_BITS-1:0] slot_next;
  logic                  tag_bubble;
  logic                  ready_next;
  arrival_t              arriving;
  request_t              selected;

  assign req_ready = ready;
  assign accepted = req_valid & ready;

  // input register
  // request inputs reach their registers without logic, so the mask's AND is taken after the register.
  // the mask is held for writes and fills alone, and full is read for writes alone.
  assign arriving.tag = req_addr[39:19];
  assign arriving.set = req_addr[11:6];
  assign arriving.sector = req_addr[5];
  assign arriving.op = op_t'(req_op);
  assign arriving.id = next_id;

  assign data_load = accepted & ((op_t'(req_op) == OP_WRITE) | (op_t'(req_op) == OP_FILL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (capture_valid | accepted) begin
      capture_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      capture_arrival <= arriving;
    end
  end

  assign capture.tag = capture_arrival.tag;
  assign capture.set = capture_arrival.set;
  assign capture.sector = capture_arrival.sector;
  assign capture.op = capture_arrival.op;
  assign capture.full = &capture_mask;
  assign capture.id = capture_arrival.id;

  always_ff @(posedge clk) begin
    if (data_load) begin
      capture_data <= req_wdata;
      capture_mask <= req_mask;
    end
  end

  // slot ids in acceptance order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_id <= '0;
    end else if (accepted) begin
      next_id <= (next_id == ID_BITS'(QUEUE_DEPTH - 1)) ? '0 : next_id + 1'b1;
    end
  end

  // write data into its slot
  assign store_valid = capture_valid & ((capture.op == OP_WRITE) | (capture.op == OP_FILL));
  assign store_id = capture.id;
  assign store_data = capture_data;
  assign store_mask = capture_mask;

  // requests that the lookup cannot take wait here. two entries are enough, because
  // ready is withdrawn while this queue and the input register together hold two.
  assign lookup_from_wait = wait_count != 2'd0;
  assign lookup_valid = lookup_from_wait | capture_valid;
  assign lookup_take = lookup_valid & lookup_ready;
  assign wait_pop = lookup_take & lookup_from_wait;
  assign wait_push = capture_valid & ~(lookup_take & ~lookup_from_wait);
  assign wait_after_pop = wait_count - {1'b0, wait_pop};
  assign wait_next = wait_after_pop + {1'b0, wait_push};

  assign selected = lookup_from_wait ? wait_first : capture;
  assign lookup_tag = selected.tag;
  assign lookup_set = selected.set;
  assign lookup_sector = selected.sector;
  assign lookup_op = selected.op;
  assign lookup_full = selected.full;
  assign lookup_id = selected.id;

  assign first_load = (wait_pop & (wait_count == 2'd2)) | (wait_push & (wait_after_pop == 2'd0));
  assign second_load = wait_push & (wait_after_pop == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 2'd0;
    end else if (wait_pop | wait_push) begin
      wait_count <= wait_next;
    end
  end

  always_ff @(posedge clk) begin
    if (first_load) begin
      wait_first <= (wait_pop & (wait_count == 2'd2)) ? wait_second : capture;
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      wait_second <= capture;
    end
  end

  // credits, one response slot for each accepted request. a slot is given back a
  // cycle after it leaves, which keeps rsp_ready off the path to req_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else if (release_q | release_slot) begin
      release_q <= release_slot;
    end
  end

  assign slot_next = slot_count + COUNT_BITS'(accepted) - COUNT_BITS'(release_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (accepted | release_q) begin
      slot_count <= slot_next;
    end
  end

  // acceptance bubbles for the tag port and the write-back port
  assign tag_bubble = capture_valid & ((capture.op == OP_FILL) | ((capture.op == OP_EVICT) & capture.sector));

  assign ready_next = ~bist_active
                    & ~bist_hold_requests
                    & ~tag_bubble
                    & ~write_back_bubble
                    & ((wait_next + {1'b0, accepted}) <= 2'd1)
                    & (slot_next < COUNT_BITS'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign input_busy = capture_valid | lookup_from_wait;
  assign slots_in_use = slot_count != '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wait_push && wait_after_pop == 2'd2));
      assert (!(release_q && slot_count == '0));
    end
  end

endmodule
