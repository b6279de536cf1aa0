module issue_control
  import llc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int ID_BITS = 3,
  parameter int BCH_SLOTS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // stage H
  input  logic                  h_valid,
  input  logic [ID_BITS-1:0]    h_id,
  input  logic [1:0]            h_tile,
  input  logic [7:0]            h_row,
  input  logic                  h_access,
  input  logic                  h_direct,
  input  logic                  h_partial,
  input  logic                  h_weak,
  input  status_t               h_status,
  input  logic [29:0]           h_description,
  input  logic                  h_touch,
  input  logic                  h_dirty_set,
  input  logic                  h_dirty_clear,
  input  logic                  h_needs_state,
  output logic                  h_issue,
  output logic                  write_back_bubble,

  // pseudo-LRU and dirty updates, in request order
  output logic                  apply_valid,
  output logic [5:0]            apply_set,
  output logic [2:0]            apply_way,
  output logic                  apply_touch,
  output logic                  apply_dirty_set,
  output logic                  apply_dirty_clear,
  output logic                  updates_pending,

  // maintenance read of a set
  input  logic [5:0]            maint_set,
  output logic                  maint_wait,

  // stage L towards the sector check
  output logic                  l_valid,
  output logic [ID_BITS-1:0]    l_id,
  output logic [1:0]            l_tile,
  output logic [7:0]            l_row,
  output logic                  l_check,
  output logic                  l_bch,
  output logic                  l_partial,
  output status_t               l_status,
  output logic [29:0]           l_description,

  // stage C: completions, checked reads and double errors
  input  logic                  c_valid,
  input  logic                  c_checked,
  input  logic                  c_replay,
  input  logic                  c_partial,
  input  logic [ID_BITS-1:0]    c_id,
  input  status_t               c_status,
  input  logic [1:0]            c_tile,
  input  logic [7:0]            c_row,
  input  logic                  b_valid,
  input  logic                  b_partial,
  input  logic [ID_BITS-1:0]    b_id,
  input  status_t               b_status,

  // bch unit
  input  logic                  bch_pop,
  input  logic                  bch_book,
  input  logic [1:0]            bch_book_tile,

  // write-back register
  input  logic                  m_valid,
  input  logic [1:0]            m_tile,
  input  logic [7:0]            m_row,

  // tile ports
  output logic [3:0]            tile_data_ce,
  output logic [3:0]            tile_secded_ce,
  output logic [3:0]            tile_bch_ce,
  output logic [3:0]            tile_we,
  output logic [3:0][7:0]       tile_row,

  output logic                  event_replay,
  output logic                  write_back_pending,
  output logic                  busy
);

  localparam int RESERVE_BITS = $clog2(BCH_SLOTS + 1);
  localparam int REPLAY_DEPTH = 3;

  // a clean partial write writes back four cycles after its read. a merge behind the bch
  // lanes is ready six cycles after its last word was sent, and with one or two lanes it
  // waits one more cycle in M, so that the distance from its read is odd and its write-back
  // falls between reads of the same tile two cycles apart.
  localparam int CLEAN_BOOK = 4;
  localparam int BCH_BOOK = BCH_LANE_LATENCY + 2 + BCH_WRITE_HOLD;
  localparam int BOOK_DEPTH = BCH_BOOK;
  localparam int MERGE_BOOK = BCH_LANE_LATENCY + 2;

  // hazard table, one entry for each response queue slot
  logic [7:0]              slot_row [QUEUE_DEPTH];
  logic [1:0]              slot_tile [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  row_busy;
  logic [QUEUE_DEPTH-1:0]  write_back_wait;
  logic [QUEUE_DEPTH-1:0]  conflict;
  logic [QUEUE_DEPTH-1:0]  state_pending;
  logic [QUEUE_DEPTH-1:0]  slot_touch;
  logic [QUEUE_DEPTH-1:0]  slot_dirty_set;
  logic [QUEUE_DEPTH-1:0]  slot_dirty_clear;
  logic [QUEUE_DEPTH-1:0]  set_pending;
  logic [QUEUE_DEPTH-1:0]  maint_pending;
  logic [QUEUE_DEPTH-1:0]  slot_issued;
  logic [QUEUE_DEPTH-1:0]  slot_known;
  logic [QUEUE_DEPTH-1:0]  slot_ok;

  // next slot whose updates are applied, one-hot
  logic [QUEUE_DEPTH-1:0]  apply_at;
  logic                    apply_pass;
  logic                    apply_pending;
  logic                    h_late_status;

  // write-back bookings, entry i for the edge i cycles after the coming one
  logic [BOOK_DEPTH-1:0]      book_valid;
  logic [BOOK_DEPTH-1:0][1:0] book_tile;

  // a merge behind the lanes loads M ahead of its write-back, and partial writes wait
  // for their row until the merged sector has reached the macro
  logic                    merge_busy;
  logic                    merge_waiting;
  logic                    merge_done;
  logic [ID_BITS-1:0]      merge_done_id;

  // replays waiting for a port
  logic [1:0]              replay_count;
  logic [ID_BITS-1:0]      replay_id [REPLAY_DEPTH];
  logic [1:0]              replay_tile [REPLAY_DEPTH];
  logic [7:0]              replay_row [REPLAY_DEPTH];
  logic                    replay_partial [REPLAY_DEPTH];

  logic [RESERVE_BITS-1:0] bch_reserved;

  // stage D
  logic                    d_valid;
  logic [ID_BITS-1:0]      d_id;
  logic [1:0]              d_tile;
  logic [7:0]              d_row;
  logic                    d_check;
  logic                    d_bch;
  logic                    d_partial;
  status_t                 d_status;
  logic [29:0]             d_description;

  logic                    h_uses_bch;
  logic                    h_checked;
  logic                    h_writes;
  logic                    port_taken;
  logic                    hazard;
  logic                    bch_space;
  logic                    replay_waiting;
  logic                    replay_go;
  logic                    replay_push;
  logic [1:0]              replay_after_pop;
  logic                    hold;
  logic                    h_book;
  logic                    d_load;
  logic                    respond_load;
  logic                    reserve;
  logic                    stage_clk;
  logic                    stage_enable;

  // stage gate, open while stage H, stage C or the BCH unit hands over a request, or anything of the
  // unit is pending
  assign stage_enable = ~rst_n | busy | merge_waiting | updates_pending | c_valid | b_valid | bch_pop | bch_book | h_valid;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // what the request in H needs
  assign h_uses_bch = h_access & ~h_direct & h_weak;
  assign h_checked = h_access & ~h_direct & ~h_weak;
  assign h_writes = h_direct | h_partial;

  // readers wait for a pending write-back of their row. writers also wait while an
  // older read of the row may still replay, so that a replay never sees younger data.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_conflict
    assign conflict[slot] = (write_back_wait[slot] | (row_busy[slot] & h_writes))
                          & (slot_row[slot] == h_row)
                          & (slot_tile[slot] == h_tile);
  end

  // a request that reads the victim or the dirty bits, or clears dirty, waits until
  // every older update of its set has been applied.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_set_pending
    assign set_pending[slot] = state_pending[slot] & (slot_row[slot][6:1] == h_row[6:1]);
    assign maint_pending[slot] = state_pending[slot] & (slot_row[slot][6:1] == maint_set);
  end

  assign maint_wait = |maint_pending;

  assign hazard = |conflict;
  assign port_taken = book_valid[0] & (book_tile[0] == h_tile);
  assign bch_space = (bch_reserved < RESERVE_BITS'(BCH_SLOTS)) | bch_pop;
  assign replay_waiting = replay_count != 2'd0;

  // hold at H
  assign hold = replay_waiting
              | c_replay
              | (h_needs_state & (|set_pending))
              | (h_access & (port_taken | hazard))
              | (h_direct & book_valid[0])
              | (h_partial & ~h_weak & (book_valid[CLEAN_BOOK] | merge_busy))
              | (h_uses_bch & ~bch_space);

  assign h_issue = h_valid & ~hold;

  // a replay takes the next cycle in which its tile is free and the bch unit has room
  assign replay_go = replay_waiting & ~(book_valid[0] & (book_tile[0] == replay_tile[0])) & bch_space;

  // write-back booking
  assign h_book = h_issue & h_partial & ~h_weak;
  assign write_back_bubble = h_book;

  // tile ports
  for (genvar tile = 0; tile < 4; tile++) begin : g_port
    logic write_back;
    logic replay_read;
    logic from_h;

    assign write_back = m_valid & (m_tile == 2'(tile));
    assign replay_read = replay_go & (replay_tile[0] == 2'(tile));
    assign from_h = h_issue & h_access & (h_tile == 2'(tile));

    assign tile_data_ce[tile] = (write_back | replay_read | from_h) & rst_n;
    assign tile_secded_ce[tile] = (write_back | (from_h & (h_direct | ~h_weak))) & rst_n;
    assign tile_bch_ce[tile] = (write_back | replay_read | (from_h & (h_direct | h_weak))) & rst_n;
    assign tile_we[tile] = (write_back | (from_h & h_direct)) & rst_n;
    assign tile_row[tile] = write_back ? m_row : replay_read ? replay_row[0] : h_row;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (32'(write_back) + 32'(replay_read) + 32'(from_h) <= 1);
      end
    end
  end

  // stage D
  assign d_load = h_issue | replay_go;
  assign respond_load = h_issue & ~(h_access & ~h_direct);

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (d_valid | d_load) begin
      d_valid <= d_load;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (d_load) begin
      d_id <= replay_go ? replay_id[0] : h_id;
      d_tile <= replay_go ? replay_tile[0] : h_tile;
      d_row <= replay_go ? replay_row[0] : h_row;
      d_check <= ~replay_go & h_checked;
      d_bch <= replay_go | h_uses_bch;
      d_partial <= replay_go ? replay_partial[0] : h_partial;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (respond_load) begin
      d_status <= h_status;
      d_description <= h_description;
    end
  end

  // stage L
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else if (l_valid | d_valid) begin
      l_valid <= d_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (d_valid) begin
      l_id <= d_id;
      l_tile <= d_tile;
      l_row <= d_row;
      l_check <= d_check;
      l_bch <= d_bch;
      l_partial <= d_partial;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (d_valid & ~d_check & ~d_bch) begin
      l_status <= d_status;
      l_description <= d_description;
    end
  end

  // replay queue, head in entry 0
  assign replay_push = c_replay;
  assign replay_after_pop = replay_count - {1'b0, replay_go};

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      replay_count <= 2'd0;
    end else if (replay_go | replay_push) begin
      replay_count <= replay_after_pop + {1'b0, replay_push};
    end
  end

  for (genvar index = 0; index < REPLAY_DEPTH; index++) begin : g_replay
    logic arrive;
    logic shift;

    assign arrive = replay_push & (replay_after_pop == 2'(index));

    if (index < REPLAY_DEPTH - 1) begin : g_shift
      assign shift = replay_go & (replay_count > 2'(index + 1));
    end else begin : g_last
      assign shift = 1'b0;
    end

    always_ff @(posedge stage_clk) begin
      if (arrive) begin
        replay_id[index] <= c_id;
        replay_tile[index] <= c_tile;
        replay_row[index] <= c_row;
        replay_partial[index] <= c_partial;
      end else if (shift) begin
        replay_id[index] <= replay_id[(index + 1) % REPLAY_DEPTH];
        replay_tile[index] <= replay_tile[(index + 1) % REPLAY_DEPTH];
        replay_row[index] <= replay_row[(index + 1) % REPLAY_DEPTH];
        replay_partial[index] <= replay_partial[(index + 1) % REPLAY_DEPTH];
      end
    end
  end

  // hazard table
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic issue_here;
    logic busy_set;
    logic busy_clear;
    logic wait_set;
    logic wait_clear;

    logic issued;
    logic passed;
    logic state_set;
    logic c_here;
    logic b_here;

    assign issued = h_issue & (h_id == ID_BITS'(slot));
    assign issue_here = issued & h_access;
    assign state_set = issued & (h_touch | h_dirty_set | h_dirty_clear);
    assign passed = apply_pass & apply_at[slot];
    assign c_here = c_valid & (c_id == ID_BITS'(slot));
    assign b_here = b_valid & (b_id == ID_BITS'(slot));
    assign busy_set = issue_here & h_checked;
    assign busy_clear = (c_checked & (c_id == ID_BITS'(slot))) | (replay_go & (replay_id[0] == ID_BITS'(slot)));
    assign wait_set = issue_here & h_partial;
    assign wait_clear = (c_here & c_partial) | (merge_done & (merge_done_id == ID_BITS'(slot)));

    always_ff @(posedge stage_clk) begin
      if (issued) begin
        slot_row[slot] <= h_row;
        slot_tile[slot] <= h_tile;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (state_set) begin
        slot_touch[slot] <= h_touch;
        slot_dirty_set[slot] <= h_dirty_set;
        slot_dirty_clear[slot] <= h_dirty_clear;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        state_pending[slot] <= 1'b0;
      end else if (state_set | passed) begin
        state_pending[slot] <= state_set;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        slot_issued[slot] <= 1'b0;
      end else if (issued | passed) begin
        slot_issued[slot] <= issued;
      end
    end

    // the outcome of a read hit is known at its completion, every other outcome at issue
    always_ff @(posedge stage_clk) begin
      if (issued | c_here | b_here) begin
        slot_known[slot] <= ~issued | ~h_late_status;
        slot_ok[slot] <= issued | (c_here ? (c_status != ST_ERROR) : (b_status != ST_ERROR));
      end
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        row_busy[slot] <= 1'b0;
      end else if (busy_set | busy_clear) begin
        row_busy[slot] <= busy_set;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        write_back_wait[slot] <= 1'b0;
      end else if (wait_set | wait_clear) begin
        write_back_wait[slot] <= wait_set;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(busy_set && busy_clear));
        assert (!(wait_set && wait_clear));
        assert (!(issued && slot_issued[slot]));
      end
    end
  end

  // bookings
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      book_valid <= '0;
    end else if ((|book_valid) | h_book | bch_book) begin
      for (int index = 0; index < BOOK_DEPTH; index++) begin
        book_valid[index] <= ((index + 1 < BOOK_DEPTH) && book_valid[(index + 1) % BOOK_DEPTH])
                           | ((index + 1 == CLEAN_BOOK) && h_book)
                           | ((index + 1 == BCH_BOOK) && bch_book);
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if ((|book_valid) | h_book | bch_book) begin
      for (int index = 0; index < BOOK_DEPTH; index++) begin
        if ((index + 1 == CLEAN_BOOK) && h_book) begin
          book_tile[index] <= h_tile;
        end else if ((index + 1 == BCH_BOOK) && bch_book) begin
          book_tile[index] <= bch_book_tile;
        end else begin
          book_tile[index] <= book_tile[(index + 1) % BOOK_DEPTH];
        end
      end
    end
  end

  // a clean partial write must not load M in the cycle that a merge behind the lanes does
  if (BCH_WRITE_HOLD != 0) begin : g_merge_hold
    logic [MERGE_BOOK-CLEAN_BOOK-1:0] merge_book;

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        merge_book <= '0;
      end else if ((|merge_book) | bch_book) begin
        merge_book <= {bch_book, merge_book[MERGE_BOOK-CLEAN_BOOK-1:1]};
      end
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        merge_done <= 1'b0;
      end else if (merge_done | (b_valid & b_partial)) begin
        merge_done <= b_valid & b_partial;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (b_valid & b_partial) begin
        merge_done_id <= b_id;
      end
    end

    assign merge_busy = merge_book[0];
    assign merge_waiting = |merge_book;
  end else begin : g_merge_direct
    assign merge_busy = 1'b0;
    assign merge_waiting = 1'b0;
    assign merge_done = b_valid & b_partial;
    assign merge_done_id = b_id;
  end

  // updates in request order, each once its outcome is known. an ERROR skips the access
  // and the dirty set, but not a clear.
  assign h_late_status = h_access & ~h_direct & (h_touch | h_dirty_set);
  assign apply_pass = |(apply_at & slot_issued & (~state_pending | slot_known));
  assign apply_pending = |(apply_at & state_pending);

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      apply_at <= QUEUE_DEPTH'(1);
    end else if (apply_pass) begin
      apply_at <= {apply_at[QUEUE_DEPTH-2:0], apply_at[QUEUE_DEPTH-1]};
    end
  end

  // the pointer is one-hot, so that the slot's fields are picked by and-or ahead of the
  // 64-way select of the set
  always_comb begin
    apply_set = 6'd0;
    apply_way = 3'd0;
    apply_touch = 1'b0;
    apply_dirty_set = 1'b0;
    apply_dirty_clear = 1'b0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (apply_at[slot]) begin
        apply_set = apply_set | slot_row[slot][6:1];
        apply_way = apply_way | {slot_tile[slot], slot_row[slot][7]};
        apply_touch = apply_touch | (slot_touch[slot] & slot_ok[slot]);
        apply_dirty_set = apply_dirty_set | (slot_dirty_set[slot] & slot_ok[slot]);
        apply_dirty_clear = apply_dirty_clear | slot_dirty_clear[slot];
      end
    end
  end

  assign apply_valid = apply_pass & apply_pending;
  assign updates_pending = |state_pending;

  // bch slots
  assign reserve = (h_issue & h_uses_bch) | replay_go;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      bch_reserved <= '0;
    end else if (reserve | bch_pop) begin
      bch_reserved <= bch_reserved + RESERVE_BITS'(reserve) - RESERVE_BITS'(bch_pop);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      event_replay <= 1'b0;
    end else if (event_replay | replay_go) begin
      event_replay <= replay_go;
    end
  end

  assign write_back_pending = |book_valid;
  assign busy = d_valid | l_valid | replay_waiting | c_replay | (|book_valid) | (bch_reserved != '0) | event_replay
              | (|row_busy) | (|write_back_wait) | (|slot_issued) | merge_done | merge_busy;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(m_valid && !(book_valid[0] && book_tile[0] == m_tile)));
      assert (!(h_book && book_valid[CLEAN_BOOK]));
      assert (!(replay_push && replay_after_pop == 2'(REPLAY_DEPTH)));
      assert (!(bch_pop && bch_reserved == '0));
    end
  end

endmodule
