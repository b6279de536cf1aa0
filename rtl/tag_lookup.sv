module tag_lookup
  import llc_pkg::*;
#(
  parameter int ID_BITS = 3
) (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               scan_en,

  // lookup request
  input  logic               lookup_valid,
  input  logic [20:0]        lookup_tag,
  input  logic [5:0]         lookup_set,
  input  logic               lookup_sector,
  input  op_t                lookup_op,
  input  logic               lookup_full,
  input  logic [ID_BITS-1:0] lookup_id,
  output logic               lookup_ready,

  // stage H towards the data side
  output logic               h_valid,
  output logic [ID_BITS-1:0] h_id,
  output logic [1:0]         h_tile,
  output logic [7:0]         h_row,
  output logic               h_access,
  output logic               h_direct,
  output logic               h_partial,
  output logic               h_weak,
  output status_t            h_status,
  output logic [29:0]        h_description,
  output logic               h_touch,
  output logic               h_dirty_set,
  output logic               h_dirty_clear,
  output logic               h_needs_state,
  input  logic               h_issue,

  // pseudo-LRU and dirty updates, applied in request order once their status is known
  input  logic               apply_valid,
  input  logic [5:0]         apply_set,
  input  logic [2:0]         apply_way,
  input  logic               apply_touch,
  input  logic               apply_dirty_set,
  input  logic               apply_dirty_clear,

  // maintenance read
  input  logic               maint_req,
  input  logic [5:0]         maint_set,
  input  logic               maint_retire,
  input  logic               maint_wait,
  output logic               maint_ack,
  output logic [231:0]       maint_entries,

  // bist
  input  logic               bist_active,
  input  logic               bist_tag_ce,
  input  logic               bist_tag_we,
  input  logic [5:0]         bist_tag_addr,
  input  logic               bist_tag_value,
  input  logic               bist_tag_flag_write,
  input  logic [15:0]        bist_tag_flags,
  input  logic               bist_disable_clear_all,
  input  logic               bist_disable_write,
  input  logic [5:0]         bist_disable_set,
  input  logic [7:0]         bist_disable_ways,
  output logic [7:0]         tag_fail_any,
  output logic [7:0]         tag_fail_multi,

  // lost sets and events
  output logic [63:0]        lost_bits,
  input  logic [63:0]        lost_clear,
  output logic               event_tag_corrected,
  output logic               event_tag_retired,
  output logic               events_pending,
  output logic               busy
);

  localparam int VALID0 = 21;
  localparam int VALID1 = 22;
  localparam int FLAG = 24;

  typedef enum logic [1:0] {
    UPDATE_VALID,
    UPDATE_ALLOCATE,
    UPDATE_CLEAR
  } update_t;

  // stage T
  logic               t_valid;
  logic [20:0]        t_tag;
  logic [5:0]         t_set;
  logic               t_sector;
  op_t                t_op;
  logic               t_full;
  logic [ID_BITS-1:0] t_id;

  // stage H
  logic [5:0]         h_set;
  logic               h_sector;
  logic [20:0]        h_tag;
  logic [7:0][25:0]   h_entries;
  op_t                h_op;
  logic               h_full;
  logic [7:0]         h_retire;
  logic               h_match;
  logic [2:0]         h_match_way;
  logic               h_hit;
  logic               h_lost;
  logic [7:0]         h_enabled;
  logic [7:0]         h_present;
  logic [2:0]         h_target;
  logic               h_tag_write;
  logic               h_update;
  update_t            h_update_kind;
  logic               h_tag_corrected;

  // tag macro
  logic               tag_clk;
  logic               pipeline_clk;
  logic               pipeline_enable;
  logic               state_clk;
  logic               state_enable;
  logic               retire_next;
  logic               tag_ce;
  logic               tag_we;
  logic [5:0]         tag_addr;
  logic [255:0]       tag_wdata;
  logic [255:0]       tag_rdata;
  logic [255:0]       encoded_row;

  // state
  logic [7:0]         disable_bits [64];
  logic [7:0]         dirty_bits [64];
  logic [63:0]        lost;
  logic [63:0]        lost_mark;
  logic               disable_clear_q;
  logic               disable_write_q;
  logic [5:0]         disable_set_q;
  logic [7:0]         disable_ways_q;
  logic               scan_write;
  logic               tag_check;
  logic               tag_expect;
  logic [9:0]         retire_count;

  // entry decode and lookup
  logic [7:0][25:0]   read_entry;
  logic [7:0]         read_single;
  logic [7:0]         read_double;
  logic [7:0][25:0]   new_entry;
  logic [7:0][25:0]   encode_entry;
  logic [7:0][5:0]    encode_check;
  logic [7:0][25:0]   entry;
  logic               forward;
  logic [7:0]         disable_row;
  logic [7:0]         single;
  logic [7:0]         double;
  logic [7:0]         enabled;
  logic [7:0]         present;
  logic [7:0]         match;
  logic [7:0]         sector_valid;
  logic [7:0]         retire;
  logic [7:0]         corrected;
  logic [7:0]         weak_line;
  logic               match_weak;
  logic               match_any;
  logic               hit;
  logic               lost_now;
  logic [7:0]         h_free;
  logic [7:0]         h_dirty;
  logic               dirty_apply;
  logic               dirty_held;
  logic [5:0]         dirty_set;
  logic [7:0]         dirty_loaded;
  logic [2:0]         plru_victim;
  logic [2:0]         victim;
  logic               victim_blocked;
  status_t            miss_status;


  logic               t_advance;
  logic               lookup_take;
  logic               h_commit;
  logic               tag_write_now;
  logic               row_write;
  logic               scan_capture;
  logic               retire_commit;
  logic [7:0]         disable_read;
  logic               maint_go;
  logic [25:0]        described;
  logic [29:0]        description;
  logic               retire_any;
  logic               retire_any_h;
  logic               bist_tag_read;
  logic [3:0]         retire_added;

  function automatic logic [2:0] encode_way(logic [7:0] one_hot);
    return {|(one_hot & 8'hF0), |(one_hot & 8'hCC), |(one_hot & 8'hAA)};
  endfunction

  function automatic logic [2:0] lowest_way(logic [7:0] ways);
    logic [2:0] result;
    result = 3'd0;
    for (int way = 7; way >= 0; way--) begin
      if (ways[way]) begin
        result = 3'(way);
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] count_ways(logic [7:0] ways);
    logic [3:0] result;
    result = 4'd0;
    for (int way = 0; way < 8; way++) begin
      result = result + 4'(ways[way]);
    end
    return result;
  endfunction

  // {at least two, at least one} of the bits set
  function automatic logic [1:0] count_errors(logic [31:0] differ);
    logic [31:0] any_bit;
    logic [31:0] many_bits;
    any_bit = differ;
    many_bits = '0;
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < 16; node++) begin
        many_bits[node] = many_bits[2 * node] | many_bits[2 * node + 1] | (any_bit[2 * node] & any_bit[2 * node + 1]);
        any_bit[node] = any_bit[2 * node] | any_bit[2 * node + 1];
      end
    end
    return {many_bits[0], any_bit[0]};
  endfunction

  // stage advance
  assign h_commit = h_valid & h_issue;
  assign tag_write_now = h_commit & h_tag_write;
  assign row_write = tag_write_now | scan_write;
  assign t_advance = t_valid & (~h_valid | h_issue);

  // a maintenance read takes the port only while no request holds a row that it has read
  // and not yet used, and waits like a miss for the older updates of its set. new lookups
  // wait behind it, so that a stream of requests cannot hold it off.
  assign maint_go = maint_req & ~maint_ack & ~maint_wait & ~row_write & (~t_valid | t_advance) & ~bist_active;
  assign lookup_ready = ~row_write & ~maint_req & (~t_valid | t_advance) & ~bist_active;
  assign lookup_take = lookup_valid & lookup_ready;

  // two gates under the root gate, each open only for edges at which one of its registers may change,
  // with every term a flip-flop or a few gates from flip-flops, so that the enables settle early. the
  // pipeline gate serves stages T and H, the maintenance read, the BIST compare and the event counters,
  // the state gate the disable, dirty and pseudo-LRU bits of the 64 sets.
  assign pipeline_enable = ~rst_n | busy | maint_req | bist_tag_read | lookup_valid;
  assign retire_next = (h_valid | scan_write) & retire_any_h;
  assign state_enable = ~rst_n | disable_clear_q | disable_write_q | retire_next | apply_valid;

  clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  clock_gate u_state_gate (
    .clk        (clk),
    .enable     (state_enable),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  // stage T
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else if (lookup_take | t_advance) begin
      t_valid <= lookup_take;
    end
  end

  // a maintenance read names its set in t_set, so that its row is checked like a lookup's
  always_ff @(posedge pipeline_clk) begin
    if (lookup_take | maint_go) begin
      t_set <= maint_go ? maint_set : lookup_set;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (lookup_take) begin
      t_tag <= lookup_tag;
      t_sector <= lookup_sector;
      t_op <= lookup_op;
      t_full <= lookup_full;
      t_id <= lookup_id;
    end
  end

  // entry codes, one per way
  for (genvar way = 0; way < 8; way++) begin : g_way
    assign encode_entry[way] = bist_active ? {bist_tag_flags[2 * way +: 2], 24'd0} : new_entry[way];
    assign encoded_row[32 * way +: 32] = {encode_check[way], encode_entry[way]};

    tag_ecc u_tag_ecc (
      .encode_data  (encode_entry[way]),
      .encode_check (encode_check[way]),
      .decode_entry (tag_rdata[32 * way +: 32]),
      .decode_data  (read_entry[way]),
      .decode_single(read_single[way]),
      .decode_double(read_double[way])
    );
  end

  // the row that H writes in this cycle replaces the macro output, since the macro
  // has no bit mask and T read the row before that write.
  assign forward = h_valid & h_tag_write & (h_set == t_set);
  assign disable_read = disable_bits[t_set];
  assign disable_row = disable_read | (forward ? h_retire : 8'd0);

  for (genvar way = 0; way < 8; way++) begin : g_lookup
    assign entry[way] = forward ? new_entry[way] : read_entry[way];
    assign single[way] = ~forward & read_single[way];
    assign double[way] = ~forward & read_double[way];
    assign enabled[way] = ~disable_row[way] & ~double[way] & ~entry[way][FLAG + 1];
    assign present[way] = entry[way][VALID0] | entry[way][VALID1];
    assign match[way] = enabled[way] & present[way] & (entry[way][20:0] == t_tag);
    assign sector_valid[way] = t_sector ? entry[way][VALID1] : entry[way][VALID0];
    assign retire[way] = double[way] & ~disable_row[way];
    assign corrected[way] = single[way] & ~disable_row[way];
    assign weak_line[way] = entry[way][FLAG +: 2] == FLAG_WEAK;
  end

  // hit
  assign match_any = |match;
  assign hit = |(match & sector_valid);
  assign match_weak = |(match & weak_line);
  assign retire_any = |retire;
  assign lost_now = lost[t_set] | (forward & |h_retire) | retire_any;

  // stage H, the lookup facts
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else if (t_advance | h_issue) begin
      h_valid <= t_advance;
    end
  end

  // the scan before a ring bist retires through the same registers, while the pipeline is empty
  assign scan_capture = maint_ack & maint_retire & retire_any;

  always_ff @(posedge pipeline_clk) begin
    if (t_advance | scan_capture) begin
      h_set <= t_set;
      h_entries <= entry;
      h_retire <= retire;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (t_advance) begin
      h_id <= t_id;
      h_sector <= t_sector;
      h_tag <= t_tag;
      h_op <= t_op;
      h_full <= t_full;
      h_match <= match_any;
      h_match_way <= encode_way(match);
      h_hit <= hit;
      h_weak <= match_weak;
      h_lost <= lost_now;
      h_enabled <= enabled;
      h_present <= present;
      h_tag_corrected <= |corrected;
    end
  end

  // victim, from the pseudo-LRU and dirty bits of the set, registered as the request enters H
  // and kept up to date with the updates applied while it waits there. a request that uses
  // them waits until every older update of its set has been applied. the dirty bit of a
  // disabled way is never read, so the copy skips the disable check of the flip-flops.
  assign dirty_apply = apply_valid & (apply_dirty_set | apply_dirty_clear);
  assign dirty_held = dirty_apply & (apply_set == h_set);
  assign dirty_set = t_advance ? t_set : h_set;

  always_comb begin
    dirty_loaded = t_advance ? dirty_bits[t_set] : h_dirty;
    for (int way = 0; way < 8; way++) begin
      if (dirty_apply & (apply_set == dirty_set) & (apply_way == 3'(way))) begin
        dirty_loaded[way] = apply_dirty_set;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (t_advance | (dirty_held & h_valid)) begin
      h_dirty <= dirty_loaded;
    end
  end

  assign h_free = h_enabled & ~h_present;

  plru u_plru (
    .clk           (state_clk),
    .load_clk      (pipeline_clk),
    .held_valid    (h_valid),
    .rst_n         (rst_n),
    .clear_all     (disable_clear_q),
    .update_valid  (apply_valid & apply_touch),
    .update_set    (apply_set),
    .update_way    (apply_way),
    .load          (t_advance),
    .load_set      (t_set),
    .held_set      (h_set),
    .lookup_enabled(h_enabled),
    .victim_way    (plru_victim)
  );

  assign victim = (|h_free) ? lowest_way(h_free) : plru_victim;
  assign h_target = h_match ? h_match_way : victim;

  // without a free way, every enabled way holds a line.
  assign victim_blocked = ~|h_free & h_dirty[plru_victim];

  // outcome
  assign miss_status = status_t'(h_lost ? ST_ERROR : ST_MISS);

  always_comb begin
    h_access = 1'b0;
    h_direct = 1'b0;
    h_partial = 1'b0;
    h_status = ST_OK;
    h_tag_write = retire_any_h | h_tag_corrected;
    h_update = 1'b0;
    h_update_kind = UPDATE_VALID;
    h_touch = 1'b0;
    h_dirty_set = 1'b0;
    h_dirty_clear = 1'b0;
    h_needs_state = 1'b0;
    case (h_op)
      OP_READ: begin
        if (h_hit) begin
          h_access = 1'b1;
          h_touch = 1'b1;
        end else begin
          h_status = miss_status;
          h_needs_state = 1'b1;
        end
      end
      OP_WRITE: begin
        if (h_hit) begin
          h_access = 1'b1;
          h_direct = h_full;
          h_partial = ~h_full;
          h_touch = 1'b1;
          h_dirty_set = 1'b1;
        end else begin
          h_status = miss_status;
          h_needs_state = 1'b1;
        end
      end
      OP_FILL: begin
        h_needs_state = ~h_match;
        if (h_match) begin
          h_access = 1'b1;
          h_direct = 1'b1;
          h_touch = 1'b1;
          h_tag_write = 1'b1;
          h_update = 1'b1;
          h_update_kind = UPDATE_VALID;
        end else if (h_lost | ~|h_enabled) begin
          h_status = ST_ERROR;
        end else if (victim_blocked) begin
          h_status = ST_MISS;
        end else begin
          h_access = 1'b1;
          h_direct = 1'b1;
          h_touch = 1'b1;
          h_dirty_clear = 1'b1;
          h_tag_write = 1'b1;
          h_update = 1'b1;
          h_update_kind = UPDATE_ALLOCATE;
        end
      end
      default: begin
        if (h_hit) begin
          h_access = 1'b1;
        end else begin
          h_status = miss_status;
          h_needs_state = 1'b1;
        end
        if (h_sector & h_match) begin
          h_needs_state = 1'b1;
          h_dirty_clear = 1'b1;
          h_tag_write = 1'b1;
          h_update = 1'b1;
          h_update_kind = UPDATE_CLEAR;
        end
      end
    endcase
  end

  assign retire_any_h = |h_retire;
  assign h_tile = h_target[2:1];
  assign h_row = {h_target[0], h_set, h_sector};

  // victim description of a miss
  assign described = h_entries[h_target];
  assign description = {described[FLAG +: 2], h_dirty[h_target], described[VALID1], described[VALID0], described[20:0],
                        ~h_match & (described[VALID0] | described[VALID1]), h_target};
  assign h_description = (~h_access & (h_status == ST_MISS)) ? description : 30'd0;

  // new row of the set; dirty lives in flip-flops and is written as zero
  for (genvar way = 0; way < 8; way++) begin : g_new_entry
    logic [25:0] updated;

    always_comb begin
      updated = {h_entries[way][FLAG +: 2], 1'b0, h_entries[way][VALID1:0]};
      case (h_update_kind)
        UPDATE_VALID: begin
          updated[VALID0 + 32'(h_sector)] = 1'b1;
        end
        UPDATE_ALLOCATE: begin
          updated = {h_entries[way][FLAG +: 2], 1'b0, h_sector, ~h_sector, h_tag};
        end
        default: begin
          updated[VALID1:VALID0] = 2'b00;
        end
      endcase
    end

    assign new_entry[way] = h_retire[way] ? {FLAG_DISABLED, 3'b000, h_entries[way][20:0]}
                          : (h_valid & h_update & (h_target == 3'(way))) ? updated
                          : {h_entries[way][FLAG +: 2], 1'b0, h_entries[way][VALID1:0]};
  end

  // tag port by priority
  always_comb begin
    if (bist_active) begin
      tag_ce = bist_tag_ce;
      tag_we = bist_tag_we;
      tag_addr = bist_tag_addr;
      tag_wdata = bist_tag_flag_write ? encoded_row : {256{bist_tag_value}};
    end else begin
      tag_ce = (row_write | maint_go | lookup_take) & rst_n;
      tag_we = row_write;
      tag_addr = row_write ? h_set : maint_go ? maint_set : lookup_set;
      tag_wdata = encoded_row;
    end
  end

  // shut in shift like the tiles' macro gates
  clock_gate u_tag_gate (
    .clk        (clk),
    .enable     ((tag_ce | bist_active | ~rst_n) & ~scan_en),
    .test_enable(test_enable & ~scan_en),
    .gated_clk  (tag_clk)
  );

  // held off in shift, as the chains drive the port registers there
  sram_tag u_sram_tag (
    .clk  (tag_clk),
    .ce   (tag_ce & ~scan_en),
    .we   (tag_we & ~scan_en),
    .addr (tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  // bist strobes wait a cycle on the free clock, so that the root gate is open when they act.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      disable_clear_q <= 1'b0;
      disable_write_q <= 1'b0;
    end else if (disable_clear_q | disable_write_q | bist_disable_clear_all | bist_disable_write) begin
      disable_clear_q <= bist_disable_clear_all;
      disable_write_q <= bist_disable_write;
    end
  end

  always_ff @(posedge free_clk) begin
    if (bist_disable_write) begin
      disable_set_q <= bist_disable_set;
      disable_ways_q <= bist_disable_ways;
    end
  end

  // retirement, by a lookup or by the scan
  assign retire_commit = (h_commit | scan_write) & retire_any_h;

  // entry disable bits
  for (genvar set = 0; set < 64; set++) begin : g_disable
    logic from_bist;
    logic from_retire;

    assign from_bist = disable_write_q & (disable_set_q == 6'(set));
    assign from_retire = retire_commit & (h_set == 6'(set));

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        disable_bits[set] <= 8'd0;
      end else if (disable_clear_q | from_bist | from_retire) begin
        disable_bits[set] <= disable_clear_q ? 8'd0 : from_bist ? disable_ways_q : disable_bits[set] | h_retire;
      end
    end
  end

  // dirty bits, cleared when an entry retires and by bist, and updated in request order
  for (genvar set = 0; set < 64; set++) begin : g_dirty
    logic       from_apply;
    logic       from_retire;
    logic [7:0] retired;
    logic [7:0] next_dirty;

    assign from_apply = apply_valid & (apply_dirty_set | apply_dirty_clear) & (apply_set == 6'(set));
    assign from_retire = retire_commit & (h_set == 6'(set));
    assign retired = from_retire ? h_retire : 8'd0;

    // a disabled entry keeps its dirty bit clear, even when an older write still sets it
    always_comb begin
      next_dirty = dirty_bits[set] & ~retired;
      if (from_apply) begin
        next_dirty[apply_way] = apply_dirty_set & ~(disable_bits[set][apply_way] | retired[apply_way]);
      end
    end

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        dirty_bits[set] <= 8'd0;
      end else if (disable_clear_q | from_apply | from_retire) begin
        dirty_bits[set] <= disable_clear_q ? 8'd0 : next_dirty;
      end
    end
  end

  // lost marks sit on the free clock, because lost_clear can arrive with the root gate shut.
  assign lost_mark = retire_commit ? 64'd1 << h_set : 64'd0;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      lost <= 64'd0;
    end else if ((|lost_mark) | (|lost_clear) | disable_clear_q) begin
      lost <= (disable_clear_q ? 64'd0 : lost & ~lost_clear) | lost_mark;
    end
  end

  assign lost_bits = lost;

  // maintenance read
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      maint_ack <= 1'b0;
    end else if (maint_ack | maint_go) begin
      maint_ack <= maint_go;
    end
  end

  for (genvar way = 0; way < 8; way++) begin : g_maint
    assign maint_entries[29 * way +: 29] = {read_double[way], read_single[way], disable_read[way],
                                            read_entry[way][FLAG +: 2], dirty_bits[t_set][way], read_entry[way][VALID1:0]};
  end

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      scan_write <= 1'b0;
    end else if (scan_write | scan_capture) begin
      scan_write <= scan_capture;
    end
  end

  // bist compare
  assign bist_tag_read = bist_active & bist_tag_ce & ~bist_tag_we;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      tag_check <= 1'b0;
    end else if (tag_check | bist_tag_read) begin
      tag_check <= bist_tag_read;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (bist_tag_read) begin
      tag_expect <= bist_tag_value;
    end
  end

  for (genvar way = 0; way < 8; way++) begin : g_tag_fail
    always_ff @(posedge pipeline_clk) begin
      if (tag_check) begin
        {tag_fail_multi[way], tag_fail_any[way]} <= count_errors(tag_rdata[32 * way +: 32] ^ {32{tag_expect}});
      end
    end
  end

  // events, one pulse for each retired entry
  assign retire_added = retire_commit ? count_ways(h_retire) : 4'd0;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      retire_count <= 10'd0;
    end else if ((retire_count != 10'd0) | (retire_added != 4'd0)) begin
      retire_count <= retire_count + 10'(retire_added) - 10'(retire_count != 10'd0);
    end
  end

  assign event_tag_retired = retire_count != 10'd0;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      event_tag_corrected <= 1'b0;
    end else if (event_tag_corrected | h_commit) begin
      event_tag_corrected <= h_commit & h_tag_corrected;
    end
  end

  assign events_pending = event_tag_retired | event_tag_corrected;
  assign busy = t_valid | h_valid | maint_ack | scan_write | tag_check | disable_clear_q | disable_write_q | events_pending;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tag_ce && !bist_active && t_valid && !t_advance));
      assert (!(scan_capture && (t_valid || h_valid)));
    end
  end

endmodule
