--- a/rtl/bank_regs.sv
+++ b/rtl/bank_regs.sv
@@ -79,6 +79,7 @@
   logic [5:0]    entry_set;
   logic          bist_ended;
   logic          bist_was_refused;
+  logic          ue_pending;
   logic [15:0]   counter [COUNTERS];
 
   logic          decode;
@@ -96,6 +97,8 @@
   logic [2:0]    counter_index;
   logic [COUNTERS-1:0] counter_event;
   logic [COUNTERS-1:0] counter_clear;
+  logic          saturated;
+  logic          status_read;
 
   // request from the ring, captured once its request level has been synchronized
   always_ff @(posedge clk) begin
@@ -161,14 +164,14 @@
     decode_data = 32'd0;
     case (request_address)
       ADDRESS_ID: begin
-        decode_data = {16'h11C0, 8'(BCH_LANES), 8'h01};
+        decode_data = {16'h11C0, 8'(BCH_LANES), 8'h02};
         decode_error = request_write;
       end
       ADDRESS_CONTROL: begin
         decode_bist = request_write & request_data[0];
       end
       ADDRESS_STATUS: begin
-        decode_data = {28'd0, |lost_bits, bist_was_refused, bist_ended, bist_running};
+        decode_data = {26'd0, ue_pending, saturated, |lost_bits, bist_was_refused, bist_ended, bist_running};
         decode_error = request_write;
       end
       ADDRESS_BIST_RESULT: begin
@@ -251,6 +254,21 @@
     end
   end
 
+  assign saturated = (&counter[0]) | (&counter[1]) | (&counter[2]) | (&counter[3]) | (&counter[4]);
+
+  // uncorrectable data error since the last STATUS read that returned it
+  assign status_read = decode & ~request_write & (request_address == ADDRESS_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ue_pending <= 1'b0;
+    end else if (event_uncorrectable) begin
+      ue_pending <= 1'b1;
+    end else if (status_read) begin
+      ue_pending <= 1'b0;
+    end
+  end
+
   // maintenance port, shared with the dirty-line scan of mbist
   assign own_maint_req = state == STATE_MAINT;
   assign maint_req = scan_req | own_maint_req;
--- a/tb/llc_ref_pkg.sv
+++ b/tb/llc_ref_pkg.sv
@@ -22,6 +22,9 @@
 
   localparam int COUNTER_MAX = 65535;
 
+  // the low byte of ID is the revision of the metal layers
+  localparam bit [31:0] ID_VALUE = {16'h11C0, 8'(BCH_LANES), 8'h02};
+
   typedef struct {
     bit [255:0] data;
     bit [255:0] care;
@@ -78,6 +81,12 @@
     int disabled_lines;
     bit [5:0] map_set;
     bit [8:0] entry_sel;
+    bit ue_pending;
+
+    // while hold_uncorrectable is set, a data error counts in UE_COUNT at once but sets UE_PENDING
+    // only at release_uncorrectable, so that the bench can order it against a STATUS read by edges
+    bit hold_uncorrectable;
+    int held_uncorrectable;
 
     // outcomes that the specification leaves open; a test must never reach one
     string unspecified [$];
@@ -434,6 +443,7 @@
       if (failed) begin
         data = '0;
         ue_count = saturate(ue_count + 1);
+        note_uncorrectable();
         return ST_ERROR;
       end
       data = data_value[tile][row] ^ residual;
@@ -448,6 +458,26 @@
       return (value > COUNTER_MAX) ? COUNTER_MAX : value;
     endfunction
 
+    function void note_uncorrectable();
+      if (hold_uncorrectable) begin
+        held_uncorrectable++;
+      end else begin
+        ue_pending = 1'b1;
+      end
+    endfunction
+
+    function void release_uncorrectable();
+      if (held_uncorrectable > 0) begin
+        ue_pending = 1'b1;
+      end
+      held_uncorrectable = 0;
+    endfunction
+
+    function bit any_saturated();
+      return ce_count == COUNTER_MAX || ue_count == COUNTER_MAX || tag_ce_count == COUNTER_MAX
+          || tag_ue_count == COUNTER_MAX || replay_count == COUNTER_MAX;
+    endfunction
+
     // tag entries
 
     function bit [25:0] entry_bits(int set, int way);
@@ -780,6 +810,9 @@
       tag_ce_count = 0;
       tag_ue_count = 0;
       replay_count = 0;
+      ue_pending = 1'b0;
+      hold_uncorrectable = 1'b0;
+      held_uncorrectable = 0;
       bist_done = 1'b0;
       bist_refused = 1'b0;
       map_set = '0;
@@ -875,9 +908,12 @@
         return reply;
       end
       case (address)
-        REG_ID: reply.data = {16'h11C0, 8'(BCH_LANES), 8'h01};
+        REG_ID: reply.data = ID_VALUE;
         REG_CONTROL: reply.data = '0;
-        REG_STATUS: reply.data = {28'b0, any_lost(), bist_refused, bist_done, 1'b0};
+        REG_STATUS: begin
+          reply.data = {26'b0, ue_pending, any_saturated(), any_lost(), bist_refused, bist_done, 1'b0};
+          ue_pending = 1'b0;
+        end
         REG_BIST_RESULT: reply.data = {6'b0, 10'(disabled_lines), 6'b0, 10'(weak_lines)};
         REG_CE_COUNT: reply.data = ce_count;
         REG_UE_COUNT: reply.data = ue_count;
--- a/tb/llc_bank_tb.sv
+++ b/tb/llc_bank_tb.sv
@@ -179,13 +179,15 @@
   longint accepted_count = 0;
   longint answered_count = 0;
 
-  // rsp_ready: 0 always high, 1 random with ready_percent, 2 repeating ready_pattern; the random
-  // choice has its own state so that the requests do not depend on how long the bank takes
+  // rsp_ready: 0 always high, 1 random with ready_percent, 2 repeating ready_pattern, 3 high only at
+  // the edge whose cycle is ready_edge; the random choice has its own state so that the requests do
+  // not depend on how long the bank takes
   bit [31:0] ready_random_state = 32'h2545_F491;
   int ready_mode = 0;
   int ready_percent = 100;
   bit [7:0] ready_pattern = 8'b1010_1010;
   int ready_phase = 0;
+  longint ready_edge = -1;
 
   bit last_rsp_valid = 1'b0;
   bit last_rsp_ready = 1'b0;
@@ -211,6 +213,7 @@
   longint stream_ready_cycles = 0;
   longint latency_sum = 0;
   longint corrected_answered = 0;
+  longint error_response_cycle = -1;
   longint last_transfer_cycle = 0;
   int replies_timed = 0;
   int replies_untimed = 0;
@@ -286,6 +289,9 @@
     if (rsp_status == ST_CORRECTED) begin
       corrected_answered++;
     end
+    if (rsp_status == ST_ERROR) begin
+      error_response_cycle = cycle;
+    end
     if (item.measure == MEASURE_LATENCY) begin
       int latency;
       latency = int'(cycle - item.accept_cycle);
@@ -407,6 +413,7 @@
         rsp_ready <= ready_pattern[ready_phase];
         ready_phase = (ready_phase + 1) % 8;
       end
+      3: rsp_ready <= (cycle + 1 == ready_edge);
       default: rsp_ready <= 1'b1;
     endcase
 
@@ -743,6 +750,19 @@
     end
   endtask
 
+  // cycle (as cycle counts edges) of the clk edge at which the core answers the last request for
+  // this bank, serve_edges edges from C1, or -1 while those edges are still to come
+  function automatic longint answer_cycle(int serve_edges);
+    longint raise;
+    longint serve;
+    raise = edge_after(1'b1, request_end_time);
+    serve = raise < 0 ? -1 : edge_after(1'b0, edge_time(1'b1, raise));
+    if (serve < 0 || serve + serve_edges > clk_rises) begin
+      return -1;
+    end
+    return serve + serve_edges;
+  endfunction
+
   task automatic check_reply_head(bit [15:0] words [4], bit write, bit [15:0] address, bit error, string what);
     bit [15:0] head;
     head = {1'b1, write, error, 13'b0};
@@ -1520,6 +1540,102 @@
       write_register(counter_registers[i], 32'hFFFF_FFFF, "counter clear");
       check_register(counter_registers[i], "counter cleared");
     end
+
+    saturate_counters();
+  endtask
+
+  // reads that alternate between two addresses, drained every 4096
+  task automatic saturation_reads(bit [39:0] first, bit [39:0] second, int status, int count);
+    for (int done = 0; done < count; done += 4096) begin
+      for (int i = done; i < count && i < done + 4096; i++) begin
+        issue(OP_READ, (i % 2) ? second : first, '0, '1, 0, status);
+      end
+      drain(0);
+    end
+  endtask
+
+  function automatic int counter_value(bit [15:0] address);
+    case (address)
+      REG_CE_COUNT: return model.ce_count;
+      REG_UE_COUNT: return model.ue_count;
+      REG_TAG_CE_COUNT: return model.tag_ce_count;
+      REG_TAG_UE_COUNT: return model.tag_ue_count;
+      default: return model.replay_count;
+    endcase
+  endfunction
+
+  // a counter at 65535 with the other four below, read with STATUS, then cleared
+  task automatic check_saturated(bit [15:0] address);
+    bit [15:0] counters [5] = '{REG_CE_COUNT, REG_UE_COUNT, REG_TAG_CE_COUNT, REG_TAG_UE_COUNT, REG_REPLAY_COUNT};
+    int saturated;
+    saturated = 0;
+    foreach (counters[i]) begin
+      saturated += (counter_value(counters[i]) == COUNTER_MAX);
+    end
+    if (saturated != 1 || counter_value(address) != COUNTER_MAX) begin
+      fail($sformatf("register %02h is not the only counter at 65535", address));
+    end
+    check_counters($sformatf("register %02h saturated", address));
+  endtask
+
+  task automatic clear_saturated(bit [15:0] address);
+    write_register(address, 32'h0, "saturated counter clear");
+    check_register(REG_STATUS, $sformatf("STATUS after register %02h is cleared", address));
+  endtask
+
+  // Every read of way 2 in sets 50 and 52 is replayed and uncorrectable, and its lookup corrects a
+  // stuck bit in the entry of way 6, so it counts in UE_COUNT, REPLAY_COUNT and TAG_CE_COUNT. The
+  // two sets alternate, because a lookup right behind one of its own set takes the row that the
+  // one ahead writes and so sees no error. TAG_UE_COUNT cannot reach 65535 here, because at most
+  // 512 entries retire between two BISTs.
+  task automatic saturate_counters();
+    bit [15:0] order [3] = '{REG_UE_COUNT, REG_REPLAY_COUNT, REG_TAG_CE_COUNT};
+    int error_sets [2] = '{50, 52};
+    bit [39:0] error_address [2];
+    bit [39:0] corrected_address;
+    realtime start;
+
+    foreach (error_sets[k]) begin
+      fill_set(error_sets[k], 21'h5800 + 21'h10 * k, 8);
+    end
+    fill_set(51, 21'h5900, 8);
+    drain();
+    foreach (error_sets[k]) begin
+      int set;
+      set = error_sets[k];
+      plant_flip(KIND_DATA, tile_of(2), row_of(2, set, 0), 64 + 5);
+      plant_flip(KIND_DATA, tile_of(2), row_of(2, set, 0), 64 + 44);
+      plant_flip(KIND_BCH, tile_of(2), row_of(2, set, 0), 15 + 9);
+      plant_stuck(KIND_TAG, 0, set, 32 * 6 + 3, ~model.entry_tag[set][6][3]);
+      error_address[k] = address_of(tag_in(set, 2), set, 0);
+    end
+    plant_flip(KIND_DATA, tile_of(1), row_of(1, 51, 0), 77);
+    corrected_address = address_of(tag_in(51, 1), 51, 0);
+    check_register(REG_STATUS, "STATUS before saturation");
+    start = $realtime;
+
+    // cleared two reads apart, so that each reaches 65535 while the others are below
+    foreach (order[k]) begin
+      write_register(order[k], 32'h0, "staggered clear");
+      saturation_reads(error_address[0], error_address[1], ST_ERROR, 2);
+    end
+    foreach (order[k]) begin
+      saturation_reads(error_address[0], error_address[1], ST_ERROR, COUNTER_MAX - counter_value(order[k]));
+      check_saturated(order[k]);
+
+      // one more holds the count, and sets UE_PENDING again
+      if (order[k] == REG_UE_COUNT) begin
+        saturation_reads(error_address[0], error_address[1], ST_ERROR, 1);
+        check_counters("UE_COUNT held at 65535");
+      end
+      clear_saturated(order[k]);
+    end
+
+    write_register(REG_CE_COUNT, 32'h0, "CE_COUNT clear");
+    saturation_reads(corrected_address, corrected_address, ST_CORRECTED, COUNTER_MAX);
+    check_saturated(REG_CE_COUNT);
+    clear_saturated(REG_CE_COUNT);
+    $display("counters saturated in %0.1f us", ($realtime - start) / 1000.0);
   endtask
 
   // a random request over a small pool of addresses, as a slice controller might send
@@ -2097,14 +2213,16 @@
     end
   endtask
 
-  // STATUS while BIST runs after a core reset: an error reply, or BIST_BUSY set
+  // STATUS while BIST runs after a core reset: an error reply, or BIST_BUSY set with SATURATED and
+  // UE_PENDING clear, since the reset clears the counters and UE_PENDING
   task automatic check_status_in_bist(string what);
     bit [15:0] words [4];
     bit received;
     ring_access(1'b0, REG_STATUS, '0, words, received);
     check_count++;
-    if (received && !(words[0] === 16'hA000 || (words[0] === 16'h8000 && words[3][0] === 1'b1))) begin
-      fail($sformatf("%s: STATUS reply %04h %04h %04h %04h has neither the error bit nor BIST_BUSY", what, words[0], words[1], words[2], words[3]));
+    if (received && !(words[0] === 16'hA000 || (words[0] === 16'h8000 && words[3][0] === 1'b1 && words[3][5:4] === 2'b00))) begin
+      fail($sformatf("%s: STATUS reply %04h %04h %04h %04h is neither an error reply nor BIST_BUSY with SATURATED and UE_PENDING clear",
+                     what, words[0], words[1], words[2], words[3]));
     end
   endtask
 
@@ -2158,6 +2276,13 @@
     drain();
     check_counters("before the reset");
 
+    // UE_PENDING from an uncorrectable read, which only the reset clears
+    plant_flip(KIND_DATA, tile_of(3), row_of(3, 7, 1), 64 * 2 + 8);
+    plant_flip(KIND_DATA, tile_of(3), row_of(3, 7, 1), 64 * 2 + 40);
+    plant_flip(KIND_BCH, tile_of(3), row_of(3, 7, 1), 15 * 2 + 1);
+    issue(OP_READ, address_of(tag_in(7, 3), 7, 1), '0, '1, 0, ST_ERROR);
+    drain();
+
     // core reset alone in the middle of traffic
     ready_mode = 1;
     ready_percent = 70;
@@ -2272,7 +2397,7 @@
     ring_frame_send(1'b0, REG_ID, '0, 0);
     ring_wait_frame(words, received);
     check_count++;
-    if (!received || words[0] !== 16'h8000 || words[1] !== REG_ID || {words[2], words[3]} !== {16'h11C0, 8'(BCH_LANES), 8'h01}) begin
+    if (!received || words[0] !== 16'h8000 || words[1] !== REG_ID || {words[2], words[3]} !== ID_VALUE) begin
       fail($sformatf("first frame after the ring reset: %04h %04h %04h %04h", words[0], words[1], words[2], words[3]));
     end
     drain();
@@ -2479,7 +2604,7 @@
     end
     ring_wait_frame(words, received);
     check_count++;
-    if (!received || words[0] !== 16'h8000 || {words[2], words[3]} !== {16'h11C0, 8'(BCH_LANES), 8'h01}) begin
+    if (!received || words[0] !== 16'h8000 || {words[2], words[3]} !== ID_VALUE) begin
       fail($sformatf("reply during which words arrived: %04h %04h %04h %04h", words[0], words[1], words[2], words[3]));
     end
     wait_ring_cycles(30);
@@ -2489,6 +2614,118 @@
       ring_received.delete();
     end
     check_register(REG_ID, "ID after dropped words");
+
+    check_pending();
+  endtask
+
+  // UE_PENDING against the edges of a STATUS read: the ERROR response to a READ of
+  // error_address is taken at answer edge - 1 + offset, and so sets UE_PENDING at answer edge +
+  // offset; with preset the bit is already set by an earlier error
+  task automatic pending_against_read(bit [39:0] error_address, bit preset, int offset, ref int meetings [3]);
+    bit [15:0] words [4];
+    bit received;
+    realtime start;
+    realtime last_end;
+    longint answer;
+    longint set_cycle;
+    int waited;
+    register_reply_t reply;
+    string what;
+
+    what = $sformatf("STATUS read %s an error %0d edges from its answer", preset ? "with UE_PENDING set and" : "with", offset);
+    if (preset) begin
+      issue(OP_READ, error_address, '0, '1, 0, ST_ERROR);
+      drain();
+    end
+
+    // the error waits at the port while the read crosses
+    model.hold_uncorrectable = 1'b1;
+    ready_edge = -1;
+    ready_mode = 3;
+    issue(OP_READ, error_address, '0, '1, 0, ST_ERROR);
+    waited = 0;
+    while ((pending.size() != 0 || offering || rsp_valid !== 1'b1) && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    model.hold_uncorrectable = 1'b0;
+    last_end = request_end_time;
+    ring_frame_send(1'b0, REG_STATUS, '0, 0);
+    wait (request_end_time != last_end);
+    @(posedge ring_clk);
+    ready_edge = cycle + SERVE_REGISTER_EDGES - 1 + offset;
+
+    ring_wait_timed_frame(words, received, start);
+    ready_mode = 0;
+    drain();
+    if (!received) begin
+      fail($sformatf("%s: no reply", what));
+      return;
+    end
+    check_reply_time(SERVE_REGISTER_EDGES, start, what);
+    answer = answer_cycle(SERVE_REGISTER_EDGES);
+    set_cycle = error_response_cycle + 1;
+
+    // an error set at the answer edge itself comes after the read, so the read does not clear it
+    if (set_cycle < answer) begin
+      model.release_uncorrectable();
+      reply = model.register_read(REG_STATUS);
+    end else begin
+      reply = model.register_read(REG_STATUS);
+      model.release_uncorrectable();
+    end
+    meetings[set_cycle < answer ? 0 : (set_cycle == answer ? 1 : 2)]++;
+    check_reply_head(words, 1'b0, REG_STATUS, 1'b0, what);
+    if (({words[2], words[3]} ^ reply.data) != '0) begin
+      fail($sformatf("%s: STATUS reads %08h, expected %08h (UE_PENDING set at cycle %0d, answer at %0d)", what,
+                     {words[2], words[3]}, reply.data, set_cycle, answer));
+    end
+    check_register(REG_STATUS, {what, ", read again"});
+  endtask
+
+  // UE_PENDING: set by data errors, kept by other reads and by a write of STATUS, cleared by the
+  // read that returns it, and never set by tag errors or corrected errors
+  task automatic check_pending();
+    bit [39:0] error_address;
+    int meetings [3];
+
+    error_address = address_of(21'h0E03, 15, 0);
+    check_register(REG_STATUS, "STATUS before the UE_PENDING checks");
+    issue(OP_READ, error_address, '0, '1, 0, ST_ERROR);
+    drain();
+    check_register(REG_UE_COUNT, "UE_COUNT after an uncorrectable read");
+    check_register(REG_ID, "ID with UE_PENDING set");
+    write_register(REG_STATUS, 32'h0, "write of STATUS with UE_PENDING set");
+    check_register(REG_STATUS, "STATUS with UE_PENDING set");
+    check_register(REG_STATUS, "STATUS after the read that returned UE_PENDING");
+
+    plant_flip(KIND_DATA, tile_of(0), row_of(0, 15, 1), 9);
+    plant_flip(KIND_DATA, tile_of(1), row_of(1, 15, 0), 64 + 20);
+    plant_flip(KIND_DATA, tile_of(1), row_of(1, 15, 0), 64 + 21);
+    plant_flip(KIND_TAG, 0, 17, 32 * 2 + 5);
+    plant_flip(KIND_TAG, 0, 18, 32 * 4 + 6);
+    plant_flip(KIND_TAG, 0, 18, 32 * 4 + 16);
+    issue(OP_READ, address_of(21'h0E00, 15, 1), '0, '1, 0, ST_CORRECTED);
+    issue(OP_READ, address_of(21'h0E01, 15, 0), '0, '1, 0, ST_CORRECTED);
+    issue(OP_READ, address_of(21'h0F00, 17, 0), '0, '1, 0, ST_MISS);
+    issue(OP_READ, address_of(21'h0F00, 18, 0), '0, '1, 0, ST_ERROR);
+    issue(OP_READ, address_of(21'h0F01, 18, 0), '0, '1, 0, ST_ERROR);
+    drain();
+    check_counters("tag and corrected errors alone");
+    write_register(REG_CONTROL, 32'h2, "CLEAR_LOST");
+
+    // a sweep of offsets, so that the error meets the read's own answer edge
+    meetings = '{0, 0, 0};
+    for (int preset = 0; preset < 2; preset++) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        pending_against_read(error_address, preset, offset, meetings);
+      end
+    end
+    $display("UE_PENDING set before, at and after the answer edge of a STATUS read: %0d, %0d, %0d", meetings[0], meetings[1], meetings[2]);
+    check_count++;
+    if (meetings[0] == 0 || meetings[1] < 2 || meetings[2] == 0) begin
+      fail("the sweep did not meet the answer edge of a STATUS read from both sides and at it, with and without UE_PENDING set");
+    end
   endtask
 
   task automatic test_load();
