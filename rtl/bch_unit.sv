module bch_unit
  import llc_pkg::*;
#(
  parameter int ID_BITS = 3,
  parameter int SLOTS = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  // sectors from stage L
  input  logic               push_valid,
  input  logic [255:0]       push_data,
  input  logic [59:0]        push_check,
  input  logic [ID_BITS-1:0] push_id,
  input  logic [1:0]         push_tile,
  input  logic [7:0]         push_row,
  input  logic               push_partial,

  // queue pop and write-back booking
  output logic               pop,
  output logic               book,
  output logic [1:0]         book_tile,

  // corrected sectors in order
  output logic               done_valid,
  output logic [ID_BITS-1:0] done_id,
  output status_t            done_status,
  output logic               done_uncorrectable,
  output logic               done_partial,
  output logic [1:0]         done_tile,
  output logic [7:0]         done_row,
  output logic [255:0]       done_data,
  output logic [255:0]       done_response,

  output logic               active
);

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic               partial;
    logic [1:0]         tile;
    logic [7:0]         row;
  } meta_t;

  localparam int META_BITS = $bits(meta_t);
  localparam int TAG_WIDTH = META_BITS + 2;
  localparam int POINTER_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int LANES = BCH_LANES;

  // queue of sectors, read as a stream of words
  logic [255:0]               queue_data [SLOTS];
  logic [59:0]                queue_check [SLOTS];
  meta_t                      queue_meta [SLOTS];
  logic [POINTER_BITS-1:0]    head;
  logic [POINTER_BITS-1:0]    tail;
  logic [COUNT_BITS-1:0]      count;
  logic [1:0]                 word;
  logic [4:0]                 recent;

  // words on their way into the lanes
  logic [LANES-1:0]           send_valid;
  logic [LANES-1:0][63:0]     send_data;
  logic [LANES-1:0][14:0]     send_check;
  logic [LANES-1:0][TAG_WIDTH-1:0] send_tag;

  // assembly of lane outputs
  logic [2:0][63:0]           stored;
  logic                       stored_corrected;
  logic                       stored_uncorrectable;

  logic [COUNT_BITS+1:0]      available;
  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0][1:0]      lane_word;
  logic [LANES-1:0][63:0]     lane_data;
  logic [LANES-1:0][14:0]     lane_check;
  meta_t [LANES-1:0]          lane_meta;
  logic [2:0]                 sent;

  logic [LANES-1:0]           out_valid;
  logic [LANES-1:0][63:0]     out_data;
  logic [LANES-1:0]           out_corrected;
  logic [LANES-1:0]           out_uncorrectable;
  logic [LANES-1:0][TAG_WIDTH-1:0] out_tag;
  logic [LANES-1:0][1:0]      out_word;
  meta_t [LANES-1:0]          out_meta;
  logic [LANES-1:0]           last;
  logic [LANES-1:0]           after_last;
  logic [LANES-1:0]           current;
  logic                       sum_corrected;
  logic                       sum_uncorrectable;
  logic                       next_corrected;
  logic                       next_uncorrectable;
  meta_t                      done_meta;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, logic step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(step);
    return (sum >= (POINTER_BITS + 1)'(SLOTS)) ? POINTER_BITS'(sum - (POINTER_BITS + 1)'(SLOTS)) : POINTER_BITS'(sum);
  endfunction

  // dispatch of the word stream
  assign available = {count, 2'b00} - (COUNT_BITS + 2)'(word);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dispatch
    logic [2:0]              position;
    logic [POINTER_BITS-1:0] entry;

    assign position = {1'b0, word} + 3'(lane);
    assign entry = advance(head, position[2]);
    assign lane_valid[lane] = available > (COUNT_BITS + 2)'(lane);
    assign lane_word[lane] = position[1:0];
    assign lane_data[lane] = queue_data[entry][64 * position[1:0] +: 64];
    assign lane_check[lane] = queue_check[entry][15 * position[1:0] +: 15];
    assign lane_meta[lane] = queue_meta[entry];
  end

  always_comb begin
    sent = 3'd0;
    book = 1'b0;
    book_tile = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      sent = sent + 3'(lane_valid[lane]);
      if (lane_valid[lane] & (lane_word[lane] == 2'd3) & lane_meta[lane].partial) begin
        book = 1'b1;
        book_tile = lane_meta[lane].tile;
      end
    end
  end

  assign pop = ({1'b0, word} + sent) >= 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      word <= 2'd0;
    end else if (push_valid | (count != '0)) begin
      head <= advance(head, pop);
      tail <= advance(tail, push_valid);
      count <= count + COUNT_BITS'(push_valid) - COUNT_BITS'(pop);
      word <= word + sent[1:0];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push_valid & (tail == POINTER_BITS'(slot))) begin
        queue_data[slot] <= push_data;
        queue_check[slot] <= push_check;
        queue_meta[slot] <= {push_id, push_partial, push_tile, push_row};
      end
    end
  end

  // the words pass a register before the lanes, because the queue select in front
  // of the syndrome trees does not fit in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= '0;
    end else if ((|send_valid) | (|lane_valid)) begin
      send_valid <= lane_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_send
    always_ff @(posedge clk) begin
      if (lane_valid[lane]) begin
        send_data[lane] <= lane_data[lane];
        send_check[lane] <= lane_check[lane];
        send_tag[lane] <= {lane_word[lane], lane_meta[lane]};
      end
    end
  end

  // lanes stay clocked until the last word dispatched has left them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= 5'd0;
    end else if ((|recent) | (sent != 3'd0)) begin
      recent <= {recent[3:0], sent != 3'd0};
    end
  end

  assign active = push_valid | (count != '0) | (|recent);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bch_lane #(
      .TAG_WIDTH(TAG_WIDTH)
    ) u_bch_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .in_valid         (send_valid[lane]),
      .in_data          (send_data[lane]),
      .in_check         (send_check[lane]),
      .in_tag           (send_tag[lane]),
      .out_valid        (out_valid[lane]),
      .out_data         (out_data[lane]),
      .out_corrected    (out_corrected[lane]),
      .out_uncorrectable(out_uncorrectable[lane]),
      .out_tag          (out_tag[lane])
    );

    assign out_word[lane] = out_tag[lane][TAG_WIDTH-1 -: 2];
    assign out_meta[lane] = out_tag[lane][META_BITS-1:0];
    assign last[lane] = out_valid[lane] & (out_word[lane] == 2'd3);
  end

  // words leave the lanes in stream order, and lanes after the one with word 3 start the next sector.
  assign after_last[0] = 1'b0;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_after
    assign after_last[lane] = after_last[lane - 1] | last[lane - 1];
  end

  assign current = out_valid & ~after_last;

  always_comb begin
    sum_corrected = stored_corrected;
    sum_uncorrectable = stored_uncorrectable;
    next_corrected = 1'b0;
    next_uncorrectable = 1'b0;
    done_meta = '0;
    done_data = {64'd0, stored[2], stored[1], stored[0]};
    for (int lane = 0; lane < LANES; lane++) begin
      if (current[lane]) begin
        sum_corrected = sum_corrected | out_corrected[lane];
        sum_uncorrectable = sum_uncorrectable | out_uncorrectable[lane];
        case (out_word[lane])
          2'd0: done_data[63:0] = out_data[lane];
          2'd1: done_data[127:64] = out_data[lane];
          2'd2: done_data[191:128] = out_data[lane];
          default: done_data[255:192] = out_data[lane];
        endcase
      end
      if (out_valid[lane] & after_last[lane]) begin
        next_corrected = next_corrected | out_corrected[lane];
        next_uncorrectable = next_uncorrectable | out_uncorrectable[lane];
      end
      if (last[lane]) begin
        done_meta = out_meta[lane];
      end
    end
  end

  assign done_valid = |last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_corrected <= 1'b0;
      stored_uncorrectable <= 1'b0;
    end else if (|out_valid) begin
      stored_corrected <= done_valid ? next_corrected : sum_corrected;
      stored_uncorrectable <= done_valid ? next_uncorrectable : sum_uncorrectable;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_stored
    logic                   load;
    logic [63:0]            value;

    always_comb begin
      load = 1'b0;
      value = out_data[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_valid[lane] & (out_word[lane] == 2'(index))) begin
          load = 1'b1;
          value = out_data[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        stored[index] <= value;
      end
    end
  end

  // result
  assign done_id = done_meta.id;
  assign done_partial = done_meta.partial;
  assign done_tile = done_meta.tile;
  assign done_row = done_meta.row;
  assign done_uncorrectable = sum_uncorrectable;
  assign done_status = status_t'(sum_uncorrectable ? ST_ERROR : sum_corrected ? ST_CORRECTED : ST_OK);
  assign done_response = (done_meta.partial | sum_uncorrectable) ? 256'd0 : done_data;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && count == COUNT_BITS'(SLOTS) && !pop));
    end
  end

endmodule
