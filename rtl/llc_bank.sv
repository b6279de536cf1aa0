module llc_bank
  import llc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // request, west
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [1:0]   req_op,
  input  logic [255:0] req_wdata,
  input  logic [31:0]  req_mask,

  // response, east
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic [1:0]   rsp_status,

  // register ring, south
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // three bch lanes need a deeper queue to keep their rate.
  localparam int QUEUE_DEPTH = (BCH_LANES > 2) ? 12 : 8;
  localparam int ID_BITS = $clog2(QUEUE_DEPTH);
  localparam int BCH_SLOTS = (BCH_LANES > 2) ? 3 : 2;

  // clocks and resets
  logic                core_rst_n;
  logic                ring_sync_rst_n;
  logic                test_enable;
  logic                root_enable;
  logic                root_enable_next;
  logic                root_clk;
  logic                bch_clk;
  logic                queue_clk;

  // request stage
  logic                ready;
  logic                write_back_bubble;
  logic                release_slot;
  logic                store_valid;
  logic [ID_BITS-1:0]  store_id;
  logic [255:0]        store_data;
  logic [31:0]         store_mask;
  logic                lookup_valid;
  logic [20:0]         lookup_tag;
  logic [5:0]          lookup_set;
  logic                lookup_sector;
  op_t                 lookup_op;
  logic                lookup_full;
  logic [ID_BITS-1:0]  lookup_id;
  logic                lookup_ready;
  logic                accepted;
  logic                input_busy;
  logic                slots_in_use;

  // stage H
  logic                h_valid;
  logic [ID_BITS-1:0]  h_id;
  logic [1:0]          h_tile;
  logic [7:0]          h_row;
  logic                h_access;
  logic                h_direct;
  logic                h_partial;
  logic                h_weak;
  status_t             h_status;
  logic [29:0]         h_description;
  logic                h_touch;
  logic                h_dirty_set;
  logic                h_dirty_clear;
  logic                h_needs_state;
  logic                h_issue;
  logic                apply_valid;
  logic [5:0]          apply_set;
  logic [2:0]          apply_way;
  logic                apply_touch;
  logic                apply_dirty_set;
  logic                apply_dirty_clear;
  logic                updates_pending;
  logic                tag_busy;
  logic                tag_events_pending;

  // stage L and the tiles
  logic                l_valid;
  logic [ID_BITS-1:0]  l_id;
  logic [1:0]          l_tile;
  logic [7:0]          l_row;
  logic                l_check;
  logic                l_bch;
  logic                l_partial;
  status_t             l_status;
  logic [29:0]         l_description;
  logic [3:0]          tile_data_ce;
  logic [3:0]          tile_secded_ce;
  logic [3:0]          tile_bch_ce;
  logic [3:0]          tile_we;
  logic [3:0][7:0]     tile_row;
  logic [3:0][255:0]   tile_data;
  logic [3:0][31:0]    tile_secded;
  logic [3:0][59:0]    tile_bch;
  logic [3:0]          tile_active;
  logic [3:0][3:0]     tile_fail_any;
  logic [3:0][3:0]     tile_fail_multi;
  logic                issue_busy;
  logic                write_back_pending;

  // stage C
  logic                c_valid;
  logic                c_checked;
  logic                c_replay;
  logic [ID_BITS-1:0]  c_id;
  status_t             c_status;
  logic                c_partial;
  logic [1:0]          c_tile;
  logic [7:0]          c_row;
  logic [255:0]        c_data;
  logic [255:0]        c_response;

  // bch unit
  logic                push_valid;
  logic [255:0]        push_data;
  logic [59:0]         push_check;
  logic [ID_BITS-1:0]  push_id;
  logic [1:0]          push_tile;
  logic [7:0]          push_row;
  logic                push_partial;
  logic                bch_pop;
  logic                bch_book;
  logic [1:0]          bch_book_tile;
  logic                b_valid;
  logic [ID_BITS-1:0]  b_id;
  status_t             b_status;
  logic                b_uncorrectable;
  logic                b_partial;
  logic [1:0]          b_tile;
  logic [7:0]          b_row;
  logic [255:0]        b_data;
  logic [255:0]        b_response;
  logic                bch_active;

  // write path
  logic [ID_BITS-1:0]  merge_id;
  logic [255:0]        merge_wdata;
  logic [31:0]         merge_mask;
  logic [255:0]        direct_data;
  logic                m_valid;
  logic [1:0]          m_tile;
  logic [7:0]          m_row;
  logic [255:0]        write_data;
  logic [31:0]         write_secded;
  logic [59:0]         write_bch;

  // response queue
  logic                r_valid;
  status_t             r_status;
  logic                queue_storage_active;
  logic                queue_busy;

  // maintenance units
  logic                pipeline_empty;
  logic                bist_active;
  logic                bist_hold_requests;
  logic                bist_busy;
  logic                bist_data_ce;
  logic                bist_data_we;
  logic [7:0]          bist_data_addr;
  logic                bist_data_value;
  logic                bist_tag_ce;
  logic                bist_tag_we;
  logic [5:0]          bist_tag_addr;
  logic                bist_tag_value;
  logic                bist_tag_flag_write;
  logic [15:0]         bist_tag_flags;
  logic [7:0]          tag_fail_any;
  logic [7:0]          tag_fail_multi;
  logic                bist_disable_clear_all;
  logic                bist_disable_write;
  logic [5:0]          bist_disable_set;
  logic [7:0]          bist_disable_ways;
  logic                maint_req;
  logic [5:0]          maint_set;
  logic                maint_retire;
  logic                maint_wait;
  logic                maint_ack;
  logic [231:0]        maint_entries;
  logic                scan_req;
  logic [5:0]          scan_set;
  logic                scan_ack;
  logic                bist_start;
  logic                bist_refused;
  logic                bist_done;
  logic [9:0]          bist_weak_count;
  logic [9:0]          bist_disabled_count;
  logic                regs_pending;
  logic                event_corrected;
  logic                event_uncorrectable;
  logic                event_tag_corrected;
  logic                event_tag_retired;
  logic                event_replay;
  logic [63:0]         lost_bits;
  logic [63:0]         lost_clear;

  // ring crossing
  logic                access_start;
  logic                access_idle;
  logic                access_done;
  logic                access_refused;
  logic                access_write;
  logic [7:0]          access_address;
  logic [31:0]         access_write_data;
  logic [31:0]         access_read_data;
  logic                access_error;
  logic                serve_start;
  logic                serve_finish;

  // resets, on the free-running clocks
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_out(ring_sync_rst_n)
  );

  // the macro gates alone take test_mode, which opens them in capture. every other gate takes scan_en
  // alone, so that it follows its enable in capture, where scan sees a stuck enable.
  assign test_enable = test_mode | scan_en;

  // the root enable comes straight from a flip-flop, so that it settles early in the
  // cycle. anything that holds state behind the gate keeps it open for the edge after next.
  assign root_enable_next = accepted
                          | input_busy
                          | slots_in_use
                          | tag_busy
                          | issue_busy
                          | m_valid
                          | bch_active
                          | queue_busy
                          | (|tile_active)
                          | bist_busy
                          | bist_active
                          | regs_pending
                          | maint_req
                          | bist_disable_clear_all
                          | bist_disable_write;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      root_enable <= 1'b1;
    end else begin
      root_enable <= root_enable_next;
    end
  end

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  // branch gates
  clock_gate u_bch_unit_gate (
    .clk        (root_clk),
    .enable     (bch_active | bist_active | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (bch_clk)
  );

  clock_gate u_queue_gate (
    .clk        (root_clk),
    .enable     (queue_storage_active | bist_active | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  // input stage, ahead of the root gate
  req_stage #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .ID_BITS    (ID_BITS)
  ) u_req_stage (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_ready         (ready),
    .req_addr          (req_addr),
    .req_op            (req_op),
    .req_wdata         (req_wdata),
    .req_mask          (req_mask),
    .bist_active       (bist_active),
    .bist_hold_requests(bist_hold_requests),
    .write_back_bubble (write_back_bubble),
    .release_slot      (release_slot),
    .store_valid       (store_valid),
    .store_id          (store_id),
    .store_data        (store_data),
    .store_mask        (store_mask),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_set        (lookup_set),
    .lookup_sector     (lookup_sector),
    .lookup_op         (lookup_op),
    .lookup_full       (lookup_full),
    .lookup_id         (lookup_id),
    .lookup_ready      (lookup_ready),
    .accepted          (accepted),
    .input_busy        (input_busy),
    .slots_in_use      (slots_in_use)
  );

  // the ports show reset from the edge that asserts the synchronized reset. the mask takes the core
  // reset itself, because a synchronizer of its own could resolve a fall of rst_n one edge apart.
  assign req_ready = ready & core_rst_n;

  // stages T and H
  tag_lookup #(
    .ID_BITS(ID_BITS)
  ) u_tag_lookup (
    .clk                   (root_clk),
    .free_clk              (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (test_enable),
    .scan_en               (scan_en),
    .lookup_valid          (lookup_valid),
    .lookup_tag            (lookup_tag),
    .lookup_set            (lookup_set),
    .lookup_sector         (lookup_sector),
    .lookup_op             (lookup_op),
    .lookup_full           (lookup_full),
    .lookup_id             (lookup_id),
    .lookup_ready          (lookup_ready),
    .h_valid               (h_valid),
    .h_id                  (h_id),
    .h_tile                (h_tile),
    .h_row                 (h_row),
    .h_access              (h_access),
    .h_direct              (h_direct),
    .h_partial             (h_partial),
    .h_weak                (h_weak),
    .h_status              (h_status),
    .h_description         (h_description),
    .h_touch               (h_touch),
    .h_dirty_set           (h_dirty_set),
    .h_dirty_clear         (h_dirty_clear),
    .h_needs_state         (h_needs_state),
    .h_issue               (h_issue),
    .apply_valid           (apply_valid),
    .apply_set             (apply_set),
    .apply_way             (apply_way),
    .apply_touch           (apply_touch),
    .apply_dirty_set       (apply_dirty_set),
    .apply_dirty_clear     (apply_dirty_clear),
    .maint_req             (maint_req),
    .maint_set             (maint_set),
    .maint_retire          (maint_retire),
    .maint_wait            (maint_wait),
    .maint_ack             (maint_ack),
    .maint_entries         (maint_entries),
    .bist_active           (bist_active),
    .bist_tag_ce           (bist_tag_ce),
    .bist_tag_we           (bist_tag_we),
    .bist_tag_addr         (bist_tag_addr),
    .bist_tag_value        (bist_tag_value),
    .bist_tag_flag_write   (bist_tag_flag_write),
    .bist_tag_flags        (bist_tag_flags),
    .bist_disable_clear_all(bist_disable_clear_all),
    .bist_disable_write    (bist_disable_write),
    .bist_disable_set      (bist_disable_set),
    .bist_disable_ways     (bist_disable_ways),
    .tag_fail_any          (tag_fail_any),
    .tag_fail_multi        (tag_fail_multi),
    .lost_bits             (lost_bits),
    .lost_clear            (lost_clear),
    .event_tag_corrected   (event_tag_corrected),
    .event_tag_retired     (event_tag_retired),
    .events_pending        (tag_events_pending),
    .busy                  (tag_busy)
  );

  // issue at D, port bookings, hazards and replays
  issue_control #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .ID_BITS    (ID_BITS),
    .BCH_SLOTS  (BCH_SLOTS)
  ) u_issue_control (
    .clk               (root_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .h_valid           (h_valid),
    .h_id              (h_id),
    .h_tile            (h_tile),
    .h_row             (h_row),
    .h_access          (h_access),
    .h_direct          (h_direct),
    .h_partial         (h_partial),
    .h_weak            (h_weak),
    .h_status          (h_status),
    .h_description     (h_description),
    .h_touch           (h_touch),
    .h_dirty_set       (h_dirty_set),
    .h_dirty_clear     (h_dirty_clear),
    .h_needs_state     (h_needs_state),
    .h_issue           (h_issue),
    .write_back_bubble (write_back_bubble),
    .apply_valid       (apply_valid),
    .apply_set         (apply_set),
    .apply_way         (apply_way),
    .apply_touch       (apply_touch),
    .apply_dirty_set   (apply_dirty_set),
    .apply_dirty_clear (apply_dirty_clear),
    .updates_pending   (updates_pending),
    .maint_set         (maint_set),
    .maint_wait        (maint_wait),
    .l_valid           (l_valid),
    .l_id              (l_id),
    .l_tile            (l_tile),
    .l_row             (l_row),
    .l_check           (l_check),
    .l_bch             (l_bch),
    .l_partial         (l_partial),
    .l_status          (l_status),
    .l_description     (l_description),
    .c_valid           (c_valid),
    .c_checked         (c_checked),
    .c_replay          (c_replay),
    .c_partial         (c_partial),
    .c_id              (c_id),
    .c_status          (c_status),
    .c_tile            (c_tile),
    .c_row             (c_row),
    .b_valid           (b_valid),
    .b_partial         (b_partial),
    .b_id              (b_id),
    .b_status          (b_status),
    .bch_pop           (bch_pop),
    .bch_book          (bch_book),
    .bch_book_tile     (bch_book_tile),
    .m_valid           (m_valid),
    .m_tile            (m_tile),
    .m_row             (m_row),
    .tile_data_ce      (tile_data_ce),
    .tile_secded_ce    (tile_secded_ce),
    .tile_bch_ce       (tile_bch_ce),
    .tile_we           (tile_we),
    .tile_row          (tile_row),
    .event_replay      (event_replay),
    .write_back_pending(write_back_pending),
    .busy              (issue_busy)
  );

  // data tiles, each with its own branch gate
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    logic tile_clk;

    clock_gate u_tile_gate (
      .clk        (root_clk),
      .enable     (tile_active[tile] | bist_active | ~core_rst_n),
      .test_enable(scan_en),
      .gated_clk  (tile_clk)
    );

    data_tile u_data_tile (
      .clk         (root_clk),
      .tile_clk    (tile_clk),
      .rst_n       (core_rst_n),
      .test_enable (test_enable),
      .scan_en     (scan_en),
      .data_ce     (tile_data_ce[tile]),
      .secded_ce   (tile_secded_ce[tile]),
      .bch_ce      (tile_bch_ce[tile]),
      .write_enable(tile_we[tile]),
      .row         (tile_row[tile]),
      .write_data  (write_data),
      .write_secded(write_secded),
      .write_bch   (write_bch),
      .bist_active (bist_active),
      .bist_ce     (bist_data_ce),
      .bist_we     (bist_data_we),
      .bist_addr   (bist_data_addr),
      .bist_value  (bist_data_value),
      .read_data   (tile_data[tile]),
      .read_secded (tile_secded[tile]),
      .read_bch    (tile_bch[tile]),
      .fail_any    (tile_fail_any[tile]),
      .fail_multi  (tile_fail_multi[tile]),
      .active      (tile_active[tile])
    );
  end

  // stage C
  sector_check #(
    .ID_BITS(ID_BITS)
  ) u_sector_check (
    .clk           (root_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .l_valid       (l_valid),
    .l_id          (l_id),
    .l_tile        (l_tile),
    .l_row         (l_row),
    .l_check       (l_check),
    .l_bch         (l_bch),
    .l_partial     (l_partial),
    .l_status      (l_status),
    .l_description (l_description),
    .tile_data     (tile_data),
    .tile_secded   (tile_secded),
    .tile_bch      (tile_bch),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_check    (push_check),
    .push_id       (push_id),
    .push_tile     (push_tile),
    .push_row      (push_row),
    .push_partial  (push_partial),
    .c_valid       (c_valid),
    .c_checked     (c_checked),
    .c_replay      (c_replay),
    .c_id          (c_id),
    .c_status      (c_status),
    .c_partial     (c_partial),
    .c_tile        (c_tile),
    .c_row         (c_row),
    .c_data        (c_data),
    .c_response    (c_response)
  );

  // weak lines and replays
  bch_unit #(
    .ID_BITS(ID_BITS),
    .SLOTS  (BCH_SLOTS)
  ) u_bch_unit (
    .clk               (bch_clk),
    .rst_n             (core_rst_n),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .push_check        (push_check),
    .push_id           (push_id),
    .push_tile         (push_tile),
    .push_row          (push_row),
    .push_partial      (push_partial),
    .pop               (bch_pop),
    .book              (bch_book),
    .book_tile         (bch_book_tile),
    .done_valid        (b_valid),
    .done_id           (b_id),
    .done_status       (b_status),
    .done_uncorrectable(b_uncorrectable),
    .done_partial      (b_partial),
    .done_tile         (b_tile),
    .done_row          (b_row),
    .done_data         (b_data),
    .done_response     (b_response),
    .active            (bch_active)
  );

  // merge and write encode
  rmw_merge #(
    .ID_BITS(ID_BITS)
  ) u_rmw_merge (
    .clk         (root_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .c_merge     (c_valid & c_partial),
    .c_id        (c_id),
    .c_tile      (c_tile),
    .c_row       (c_row),
    .c_data      (c_data),
    .b_merge     (b_valid & b_partial & ~b_uncorrectable),
    .b_id        (b_id),
    .b_tile      (b_tile),
    .b_row       (b_row),
    .b_data      (b_data),
    .merge_id    (merge_id),
    .merge_wdata (merge_wdata),
    .merge_mask  (merge_mask),
    .direct_data (direct_data),
    .m_valid     (m_valid),
    .m_tile      (m_tile),
    .m_row       (m_row),
    .write_data  (write_data),
    .write_secded(write_secded),
    .write_bch   (write_bch)
  );

  // response queue and east register
  rsp_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .ID_BITS    (ID_BITS)
  ) u_rsp_queue (
    .clk                (root_clk),
    .queue_clk          (queue_clk),
    .free_clk           (clk),
    .rst_n              (core_rst_n),
    .store_valid        (store_valid),
    .store_id           (store_id),
    .store_data         (store_data),
    .store_mask         (store_mask),
    .c_valid            (c_valid),
    .c_id               (c_id),
    .c_status           (c_status),
    .c_data             (c_response),
    .b_valid            (b_valid),
    .b_id               (b_id),
    .b_status           (b_status),
    .b_uncorrectable    (b_uncorrectable),
    .b_data             (b_response),
    .direct_id          (h_id),
    .direct_data        (direct_data),
    .merge_id           (merge_id),
    .merge_data         (merge_wdata),
    .merge_mask         (merge_mask),
    .rsp_valid          (r_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .rsp_status         (r_status),
    .release_slot       (release_slot),
    .event_corrected    (event_corrected),
    .event_uncorrectable(event_uncorrectable),
    .storage_active     (queue_storage_active),
    .busy               (queue_busy)
  );

  assign rsp_valid = r_valid & core_rst_n;
  assign rsp_status = r_status;

  // no request anywhere, no write-back due, no update to apply and no response left
  assign pipeline_empty = ~slots_in_use & ~write_back_pending & ~m_valid & ~updates_pending & ~tag_events_pending & ~r_valid;

  // memory BIST
  mbist u_mbist (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .pipeline_empty        (pipeline_empty),
    .bist_active           (bist_active),
    .bist_hold_requests    (bist_hold_requests),
    .bist_busy             (bist_busy),
    .bist_data_ce          (bist_data_ce),
    .bist_data_we          (bist_data_we),
    .bist_data_addr        (bist_data_addr),
    .bist_data_value       (bist_data_value),
    .tile_fail_any         (tile_fail_any),
    .tile_fail_multi       (tile_fail_multi),
    .bist_tag_ce           (bist_tag_ce),
    .bist_tag_we           (bist_tag_we),
    .bist_tag_addr         (bist_tag_addr),
    .bist_tag_value        (bist_tag_value),
    .bist_tag_flag_write   (bist_tag_flag_write),
    .bist_tag_flags        (bist_tag_flags),
    .tag_fail_any          (tag_fail_any),
    .tag_fail_multi        (tag_fail_multi),
    .bist_disable_clear_all(bist_disable_clear_all),
    .bist_disable_write    (bist_disable_write),
    .bist_disable_set      (bist_disable_set),
    .bist_disable_ways     (bist_disable_ways),
    .scan_req              (scan_req),
    .scan_set              (scan_set),
    .scan_ack              (scan_ack),
    .maint_entries         (maint_entries),
    .lost_any              (|lost_bits),
    .bist_start            (bist_start),
    .bist_refused          (bist_refused),
    .bist_done             (bist_done),
    .weak_count            (bist_weak_count),
    .disabled_count        (bist_disabled_count)
  );

  // registers, counters and the maintenance read shared with the dirty-line scan
  bank_regs u_bank_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .access_start       (serve_start),
    .access_finish      (serve_finish),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .regs_pending       (regs_pending),
    .event_corrected    (event_corrected),
    .event_uncorrectable(event_uncorrectable),
    .event_tag_corrected(event_tag_corrected),
    .event_tag_retired  (event_tag_retired),
    .event_replay       (event_replay),
    .lost_bits          (lost_bits),
    .lost_clear         (lost_clear),
    .maint_req          (maint_req),
    .maint_set          (maint_set),
    .maint_retire       (maint_retire),
    .maint_ack          (maint_ack),
    .maint_entries      (maint_entries),
    .scan_req           (scan_req),
    .scan_set           (scan_set),
    .scan_ack           (scan_ack),
    .bist_start         (bist_start),
    .bist_refused       (bist_refused),
    .bist_done          (bist_done),
    .bist_running       (bist_busy),
    .bist_weak_count    (bist_weak_count),
    .bist_disabled_count(bist_disabled_count)
  );

  // ring crossing into the core domain
  handshake_sync u_access_sync (
    .source_clk        (ring_clk),
    .source_rst_n      (ring_sync_rst_n),
    .source_pin_rst_n  (ring_rst_n),
    .source_start      (access_start),
    .source_idle       (access_idle),
    .source_done       (access_done),
    .source_refused    (access_refused),
    .destination_clk   (clk),
    .destination_rst_n (core_rst_n),
    .destination_start (serve_start),
    .destination_finish(serve_finish)
  );

  ring_node u_ring_node (
    .clk              (ring_clk),
    .rst_n            (ring_sync_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .access_start     (access_start),
    .access_idle      (access_idle),
    .access_done      (access_done),
    .access_refused   (access_refused),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data),
    .access_error     (access_error)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
