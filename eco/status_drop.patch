diff --git a/doc/interface.rst b/doc/interface.rst
index 9bf5fdb..d7d67e0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -85,7 +85,7 @@ address  name                type  reset       contents
 0x00     CTRL                RW    0x00000002  bit 0 HOLD, bit 1 SELECT
 0x04     LIFETIME            RW    0x00000008  [7:0] lifetime in epochs, 0 turns expiry off
 0x08     EPOCH               RO    0           [7:0] epoch number, [27:16] cycle within the epoch
-0x0C     STATUS              RO                bit 0 READY, bit 1 IDLE, bit 2 SWEPT
+0x0C     STATUS              RO                bit 0 READY, bit 1 IDLE, bit 2 SWEPT, bit 3 DROP
 0x10     ACCESSES            RC    0           access records counted
 0x14     WRITES              RC    0           access records with the write bit set
 0x18     MISSES              RC    0           access records that missed and filled a way
@@ -113,6 +113,14 @@ every write queue and the relink request FIFO are empty, and the relink
 sequencer and the walks are at rest. STATUS.SWEPT is 1 once the sweep has
 visited every table word in the current epoch.
 
+STATUS.DROP is 1 once a relink request has been dropped for lack of room
+since DROPPED was last cleared. It rises at the clock edge at which DROPPED
+counts the drop, and a write of any value to DROPPED clears it. A core reset
+clears it, and a fabric reset alone leaves it as it is. While HOLD is set
+and STATUS.IDLE is 1, DROP is 1 exactly when DROPPED is not 0. The one
+exception is a DROPPED that has wrapped at 2^32, which can read 0 with DROP
+still 1. Bits [31:4] of STATUS read 0.
+
 An entry index is {bank, set, way}: bank in [10:9], set in [8:1] and way in
 [0]. The debug reads return the stored fields as they are in the macros, with
 no lazy halving applied.
@@ -222,7 +230,11 @@ records to one entry in consecutive cycles   each sees the count that the one be
 records to the two ways of one word          both updates stand
 record and sweep visit to one word           the halving is applied once, by whichever comes first
 record and walk visit to one entry           the walk sees the count before or after the record
-relink dropped for lack of room              queue field unchanged, counted in DROPPED
+relink dropped for lack of room              queue field unchanged, counted in DROPPED, sets STATUS.DROP
+drop in the cycle of a write to DROPPED      DROPPED restarts at the drops of that cycle, and STATUS.DROP stays 1
+drop in the cycle of a STATUS read           the read returns STATUS.DROP as it was before the drop
+drop as a core reset begins                  the reset wins, so DROPPED and STATUS.DROP read 0
+drop during a fabric reset alone             counted and flagged as at any other time
 walk and relink of a neighbouring entry      the walk stops or steps over, never repeats an entry
 relink requested just before a boundary      carried out in the new numbering of the queues
 register slot among records                  takes effect after every earlier record and before every later one
@@ -230,6 +242,15 @@ register write to CTRL or LIFETIME           applies to the records after it
 descriptor waiting at a boundary             kept, and still counts for the epoch that chose it
 ===========================================  ==================================================
 
+A register slot enters the register unit only once every earlier record has
+left the table pipeline and been counted, so the drop of a record's relink
+request never falls in the cycle of a register write. The requests that can
+be dropped in the cycle of a write to DROPPED are those of sweep visits, such
+as the moves of expired entries, and the unlinks of the pages that a walk
+has taken. Register slots pass one per cycle, so a write to DROPPED and a
+STATUS read never share a cycle. A STATUS read takes its data in the cycle
+of its register slot, as for the other bits.
+
 Resets
 ------
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 2028dfe..3e2cd7b 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -367,6 +367,23 @@ leaves at least 6 ns of margin in the worst case. After the pin rises the
 core logic leaves reset within 3 core edges, and ``rec_ready`` rises about
 6 core and 6 fabric edges after the later of the two pins.
 
+Register unit
+-------------
+
+The register unit takes the register slots, holds the control registers and
+the eight counters, and returns read data through one response register.
+Each counter has a clock gate of its own, which opens for an event, for the
+counter's clearing write and for the core reset. An event in the cycle of the
+clearing write is counted from 0, so no event is lost to a clear.
+
+STATUS.DROP is a single flop on the ungated core clock with a synchronous
+core reset. A nonzero drop count from the table unit sets it, and the decode
+that clears DROPPED clears it. Where both come in one cycle the set wins, so
+the flag keeps a drop just as the counter does. The flag lets software see a
+drop in the register that it already polls for READY and IDLE, without
+reading and clearing a counter. Release 1.4 adds the bit as a metal-only
+change on the layout of release 1.3.
+
 Clock gates
 -----------
 
@@ -648,8 +665,19 @@ queued in a write queue and relinks in progress, asserts both resets before
 ``scan_en`` falls, and then checks the recovery against the model, so a
 wrapper that enables its macro under ``scan_en`` fails that run.
 
-Two mutants of the sign-off mutant check change nothing at the ports in a
-simulation without metastability, and are kept as survivors:
+The testbench times the rise of ``rec_ready`` after a reset of the minimum
+length to the clock edge. The core side ends its hold at the fifth core edge
+after ``rst_core_n`` rises, or at the fourth core edge after the fabric side
+has dropped its reset flag, three fabric edges after ``rst_fabric_n`` rises,
+whichever is later. ``rec_ready`` rises at the third fabric edge after that.
+A FIFO pointer that is cleared where it should be kept, or kept where it
+should be cleared, leaves the read pointer to step round first and delays
+the rise by one or more cycles, even though no beat is lost. The bench
+applies both resets with the pointers at eight places, and the fabric reset
+alone with one beat between resets.
+
+One mutant of the sign-off mutant check changes nothing at the ports in a
+simulation without metastability, and is kept as a survivor:
 
 - The relink FIFO's empty flag without its staged pushes (``staged_push ==
   '0`` taken as true in ``hmu_relink_fifo``). The flag feeds only
@@ -659,26 +687,3 @@ simulation without metastability, and are kept as survivors:
   write therefore stands in its bank's write queue, either as a new entry or
   merged into one that is not leaving, so the table unit is not idle
   either, and STATUS.IDLE reads the same in every cycle.
-
-- The fabric-side view of the core reset (``core_reset_seen`` in
-  ``hmu_ingress``). It lets the fabric side clear its write pointer only
-  while the core side is in reset as well, so that the Gray pointer never
-  jumps while the core side samples it. It plays no part in stopping
-  transfers, which ``rec_ready`` does through the hold handshake. Seen as
-  always 1, the write pointer is also cleared during a fabric reset alone.
-  The jump leaves the fabric side one fabric cycle after the fabric reset
-  flag, so the core side is flushing by the time it arrives and pops
-  nothing, and its read pointer steps round to the cleared pointer, up to
-  15 places instead of 8. The flush holds ``rec_ready`` low until it ends,
-  after which both pointers stand at 0 where the design has both at the old
-  write pointer. No beat is let through or lost. Only the rise of
-  ``rec_ready`` after a fabric reset of the minimum length moves, by up to
-  2 ns, and stays inside the 3 + 4 x 1.25 + 3 = 11 ns that the handshake
-  allows after the pin rises, so no bound that the design itself meets can
-  tell the two apart. Seen as always 0, the write pointer is never cleared
-  and the read pointer is cleared alone while both sides are in reset. The
-  flush that follows, while either side is still in reset, steps it back up
-  to the write pointer, so again no beat is let through or lost, and the
-  rise of ``rec_ready`` after both resets comes up to 15 ns later. A
-  metastable sample of the jumping pointer, which the simulation does not
-  model, is what the logic guards against.
diff --git a/model/hmu_model.sv b/model/hmu_model.sv
index a847898..c1a0d7d 100644
--- a/model/hmu_model.sv
+++ b/model/hmu_model.sv
@@ -108,6 +108,7 @@ package hmu_model_pkg;
     bit [31:0] dropped;
     bit [31:0] promotions;
     bit [31:0] demotions;
+    bit drop;
 
     // requests logged since the last snapshot, for drop resolution
     op_t log[$];
@@ -153,6 +154,7 @@ package hmu_model_pkg;
       dropped = 0;
       promotions = 0;
       demotions = 0;
+      drop = 0;
       promote_list.delete();
       demote_list.delete();
       promote_waiting.delete();
@@ -179,6 +181,7 @@ package hmu_model_pkg;
       dropped = other.dropped;
       promotions = other.promotions;
       demotions = other.demotions;
+      drop = other.drop;
       snapshot();
     endfunction
 
@@ -380,7 +383,10 @@ package hmu_model_pkg;
         8'h18: misses = 0;
         8'h1C: evictions = 0;
         8'h20: relinks = 0;
-        8'h24: dropped = 0;
+        8'h24: begin
+          dropped = 0;
+          drop = 0;
+        end
         8'h28: promotions = 0;
         8'h2C: demotions = 0;
         8'h30: debug_index = data[10:0];
@@ -400,7 +406,7 @@ package hmu_model_pkg;
           mask = 32'hf000_ffff;
         end
         8'h0C: begin
-          value = 32'd1;
+          value = {28'd0, drop_flag(), 3'b001};
           mask = 32'hffff_fff9;
         end
         8'h10: value = accesses;
@@ -423,6 +429,13 @@ package hmu_model_pkg;
       endcase
     endfunction
 
+    // STATUS.DROP
+    // the bench may take DROPPED from the design at a quiet point, where
+    // DROP equals (DROPPED != 0), so a nonzero count also sets the flag
+    function bit drop_flag();
+      return drop || dropped != 0;
+    endfunction
+
     function bit [31:0] link_word(int index);
       return {8'd0, pointer(next_index[index]), pointer(prev_index[index])};
     endfunction
@@ -601,6 +614,7 @@ package hmu_model_pkg;
         end
       end
       dropped += lost_count;
+      drop = 1;
       snapshot();
       return lost_count;
     endfunction
diff --git a/rtl/hmu_regs.sv b/rtl/hmu_regs.sv
index 1fbb820..b043084 100644
--- a/rtl/hmu_regs.sv
+++ b/rtl/hmu_regs.sv
@@ -161,6 +161,20 @@ module hmu_regs
     assign counter[index] = count;
   end
 
+  // dropped-relink flag, set over clear
+  // no clock gate, because the spare flop that takes it in the layout sits on an ungated leaf
+  logic drop_flag;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_flag <= 1'b0;
+    end else if (stat_dropped != '0) begin
+      drop_flag <= 1'b1;
+    end else if (g_counter[5].counter_clear) begin
+      drop_flag <= 1'b0;
+    end
+  end
+
   // read data
   always_comb begin
     read_value = '0;
@@ -168,7 +182,7 @@ module hmu_regs
       REG_CTRL: read_value = {30'd0, ctrl_select, ctrl_hold};
       REG_LIFETIME: read_value = {24'd0, lifetime};
       REG_EPOCH: read_value = {4'd0, epoch_cycle, 8'd0, epoch_number};
-      REG_STATUS: read_value = {29'd0, sweep_done, idle, init_done};
+      REG_STATUS: read_value = {28'd0, drop_flag, sweep_done, idle, init_done};
       REG_ACCESSES: read_value = counter[0];
       REG_WRITES: read_value = counter[1];
       REG_MISSES: read_value = counter[2];
diff --git a/tb/hmu_tb.sv b/tb/hmu_tb.sv
index 771822c..96126be 100644
--- a/tb/hmu_tb.sv
+++ b/tb/hmu_tb.sv
@@ -267,7 +267,18 @@ module hmu_tb;
     accepted_time.delete();
   endfunction
 
+  // STATUS.DROP may fall only after a clearing write to DROPPED or a core
+  // reset, so each STATUS read carries the number of both sent before it
+  int drop_clears = 0;
+  int status_clears[$];
+  bit drop_seen = 0;
+  int drop_seen_clears = -1;
+
+  always @(negedge rst_core_n) drop_clears++;
+
   function automatic void push_slot(bit [63:0] slot);
+    if (slot[63:62] == 2'd2 && slot[39:32] == DROPPED) drop_clears++;
+    if (slot[63:62] == 2'd3 && slot[39:32] == STATUS) status_clears.push_back(drop_clears);
     if (!pending_full) begin
       pending_slot = slot;
       pending_full = 1;
@@ -477,7 +488,19 @@ module hmu_tb;
     response = responses.pop_front();
     if (response[39:32] != address) fail($sformatf("read response for address %h where %h was read", response[39:32], address));
     data = response[31:0];
-  endtask
+    if (address == STATUS) note_status(data);
+  endtask
+
+  function automatic void note_status(bit [31:0] status);
+    int clears;
+    if (status[31:4] != 0) fail($sformatf("STATUS reads %h, with bits 31:4 set", status));
+    if (status_clears.size() == 0) return;
+    clears = status_clears.pop_front();
+    if (drop_seen && !status[3] && clears == drop_seen_clears)
+      fail("STATUS.DROP fell with no write to DROPPED and no core reset since the last STATUS read");
+    drop_seen = status[3];
+    drop_seen_clears = clears;
+  endfunction
 
   task automatic read_reg(bit [7:0] address, output bit [31:0] data);
     push_slot(read_slot(address));
@@ -518,6 +541,7 @@ module hmu_tb;
     bit [31:0] status;
     read_reg(STATUS, status);
     if (!status[0]) fail("first read response came before STATUS.READY");
+    compare_status("first read after reset", status);
   endtask
 
   task automatic read_epoch(output int number, output int cycle);
@@ -698,6 +722,18 @@ module hmu_tb;
 
   bit [31:0] last_status;
 
+  function automatic void check_quiet_drop(string label, bit [31:0] status, bit [31:0] dropped);
+    if (status[3] != (dropped != 0)) fail($sformatf("%s: STATUS.DROP is %0d at a quiet point with DROPPED %0d", label, status[3], dropped));
+  endfunction
+
+  // STATUS against the model
+  function automatic void compare_status(string label, bit [31:0] status);
+    bit [31:0] expected;
+    bit [31:0] mask;
+    model.reg_expect(STATUS, expected, mask);
+    if ((status & mask) != (expected & mask)) fail($sformatf("%s: STATUS reads %h, model %h (mask %h)", label, status, expected, mask));
+  endfunction
+
   task automatic quiesce();
     set_ctrl(1, model.select);
     flush();
@@ -722,6 +758,8 @@ module hmu_tb;
     end
     adopt_pending = 0;
     compare_model(label, resolve);
+    check_quiet_drop(label, last_status, dut_counter[5]);
+    compare_status(label, last_status);
     // after a reported difference the model takes the state read, so
     // that one fault is not reported again at every later check
     if (adopt_pending) adopt();
@@ -781,6 +819,7 @@ module hmu_tb;
     if (expect_swept && !last_status[2]) fail($sformatf("%s: STATUS.SWEPT is 0 at the quiet point", label));
     dump_table();
     check_lists(label);
+    check_quiet_drop(label, last_status, dut_counter[5]);
     spanned = epoch_number != epoch_at_sync;
     valid = 0;
     shown = 0;
@@ -1394,8 +1433,218 @@ module hmu_tb;
       take_response(RELINKS, relinks);
       if (!status[0]) fail("STATUS.READY is 0 behind a record");
       if (status[1] && relinks != model.relinks) fail($sformatf("STATUS.IDLE is 1 behind a filling record, with RELINKS %0d of %0d", relinks, model.relinks));
+      compare_status("behind a filling record", status);
     end
     check_exact("STATUS behind records");
+    $display("subtest beats of two empty slots");
+    empty_beats();
+    $display("subtest the sweep one word at a time");
+    sweep_one_word_at_a_time();
+    $display("subtest debug reads of words in a write queue");
+    debug_read_skip_timing();
+  endtask
+
+  // beats of two empty slots
+  task automatic empty_beats();
+    for (int k = 0; k < 4; k++) begin
+      bit [31:0] value;
+      bit [31:0] expected;
+      bit [31:0] mask;
+      int waited;
+      send_access(random_page(), k % 2, 0);
+      flush();
+      beats.push_back({empty_slot(), empty_slot()});
+      if (k % 2 == 1) beats.push_back({empty_slot(), empty_slot()});
+      push_slot(read_slot(ACCESSES));
+      flush();
+      model.reg_expect(ACCESSES, expected, mask);
+      // a stopped record port would otherwise wait for the watchdog
+      waited = 0;
+      while (responses.size() == 0 && waited < 2000) begin
+        wait_core(1);
+        waited++;
+      end
+      if (responses.size() == 0) begin
+        fail("no read response behind a beat of two empty slots");
+        $display("BENCH FAIL record port stopped in %s", test_name);
+        $finish;
+      end
+      take_response(ACCESSES, value);
+      if (value != expected) fail($sformatf("ACCESSES reads %0d behind empty beats, model %0d", value, expected));
+    end
+  endtask
+
+  // slots queued behind a read that waits on desc_ready fill the FIFO, and
+  // leave it one per cycle once desc_ready rises, whatever the clock phases
+  task automatic hold_slots();
+    ready_low = 1;
+    beat_limit = 64;
+    wait_core(2);
+    for (int k = 0; k < 4; k++) push_slot(read_slot(STATUS));
+  endtask
+
+  task automatic release_slots();
+    bit [31:0] value;
+    flush();
+    wait_core(60);
+    ready_low = 0;
+    beat_limit = 4;
+    for (int k = 0; k < 4; k++) take_response(STATUS, value);
+  endtask
+
+  // HOLD clear for one core cycle, so one epoch cycle and at most one sweep word
+  task automatic step_one_cycle();
+    flush();
+    set_ctrl(0, model.select);
+    set_ctrl(1, model.select);
+  endtask
+
+  // a step from the last cycle of an epoch leaves the sweep at word 0, and
+  // each later step sweeps one more word. the pages were counted with
+  // LIFETIME 255, so they have expired and every swept word asks for a
+  // relink, which IDLE must cover
+  task automatic sweep_one_word_at_a_time();
+    bit [39:0] stepped[$];
+    bit [39:0] unswept[$];
+    int busy_reads;
+    power_up();
+    set_ctrl(1, 1);
+    pacing = 1;
+    write_reg(LIFETIME, 255);
+    for (int w = 0; w < 8; w++) stepped.push_back(page_at(10'(w), rand_tag()));
+    for (int bank = 0; bank < 4; bank++) unswept.push_back(page_at(10'(64 + 5 * bank), rand_tag()));
+    for (int r = 0; r < 8; r++) begin
+      foreach (stepped[k]) send_access(stepped[k], 0, 0);
+      foreach (unswept[k]) send_access(unswept[k], 0, 0);
+    end
+    check_exact("one word at a time, set up");
+
+    // last cycle of the epoch, then the boundary
+    release_and_time();
+    wait_epoch_cycle(EPOCH_CYCLES - 300);
+    set_ctrl(1, model.select);
+    read_epoch(epoch_number, epoch_cycle);
+    if (epoch_number != int'(model.epoch) || epoch_cycle < EPOCH_CYCLES - 300) begin
+      fail($sformatf("one word at a time: HOLD took effect at epoch %0d cycle %0d", epoch_number, epoch_cycle));
+      return;
+    end
+    for (int c = epoch_cycle; c < EPOCH_CYCLES - 1; c++) step_one_cycle();
+    read_epoch(epoch_number, epoch_cycle);
+    if (epoch_cycle != EPOCH_CYCLES - 1) fail($sformatf("one word at a time: steps stopped at cycle %0d", epoch_cycle));
+    model.walk(CANDIDATES, CANDIDATES);
+    model.mark_all();
+    expect_descriptors();
+    step_one_cycle();
+    model.boundary();
+    read_epoch(epoch_number, epoch_cycle);
+    read_reg(STATUS, last_status);
+    if (epoch_number != int'(model.epoch) || epoch_cycle != 0 || last_status[2])
+      fail($sformatf("one word at a time: epoch %0d cycle %0d SWEPT %0d after the boundary step", epoch_number, epoch_cycle, last_status[2]));
+
+    // words 0 to 7, one at a time
+    busy_reads = 0;
+    foreach (stepped[k]) begin
+      bit [31:0] status;
+      bit [31:0] relinks;
+      bit [31:0] relinks_after;
+      hold_slots();
+      step_one_cycle();
+      for (int way = 0; way < 2; way++) model.halve(index_of(word_of(stepped[k]), way[0]));
+      for (int way = 0; way < 2; way++) model.offer(index_of(word_of(stepped[k]), way[0]));
+      push_slot(read_slot(STATUS));
+      push_slot(read_slot(RELINKS));
+      release_slots();
+      take_response(STATUS, status);
+      take_response(RELINKS, relinks);
+      if (!status[1]) busy_reads++;
+      wait_idle();
+      read_reg(RELINKS, relinks_after);
+      if (status[1] && relinks_after != relinks)
+        fail($sformatf("STATUS.IDLE read 1 behind the sweep of word %0d, and RELINKS went from %0d to %0d after it", k, relinks, relinks_after));
+    end
+    if (busy_reads == 0) fail("no STATUS read right behind a swept word found it in flight");
+
+    // a record right behind a debug read of its unswept word must still
+    // halve the word before it counts
+    pacing = 0;
+    foreach (unswept[k]) begin
+      bit [31:0] value;
+      int index;
+      index = index_of(word_of(unswept[k]), 0);
+      if (model.table_entry[index].tag != tag_of(unswept[k])) index++;
+      flush();
+      write_reg(DEBUG_INDEX, index);
+      flush();
+      push_slot(read_slot(DEBUG_ENTRY_LO));
+      send_access(unswept[k], 0, 0);
+      take_response(DEBUG_ENTRY_LO, value);
+    end
+    pacing = 1;
+
+    // rest of the sweep
+    release_and_time();
+    wait_epoch_cycle(1500);
+    model.sweep();
+    check_exact("one word at a time", 1);
+    check_descriptors("one word at a time", promotions_seen.size(), demotions_seen.size());
+  endtask
+
+  // a debug read of a word in its bank's write queue skips the macro, and
+  // leaves that cycle to a queue write. the same slots are sent with the
+  // debug read on a queued word and on another word of the bank, and STATUS
+  // a growing number of cycles later turns idle a cycle sooner in the first
+  // case. counts stay within 16 to 31, so no record asks for a relink, which
+  // would hold IDLE low
+  task automatic debug_read_skip_timing();
+    localparam int FIRST = 7;
+    localparam int SECOND = 3;
+    localparam int LATEST = 6;
+    power_up();
+    set_ctrl(1, 1);
+    pacing = 1;
+    for (int bank = 0; bank < 4; bank++) begin
+      bit [39:0] first[$];
+      bit [39:0] second[$];
+      bit [LATEST-1:0] idle_queued;
+      bit [LATEST-1:0] idle_other;
+      int queued_index;
+      int other_index;
+      for (int k = 0; k < FIRST; k++) first.push_back(page_at({8'(10 + k), 2'(bank)}, rand_tag()));
+      for (int k = 0; k < SECOND; k++) second.push_back(page_at({8'(30 + k), 2'(bank)}, rand_tag()));
+      for (int r = 0; r < 16; r++) begin
+        foreach (first[k]) send_access(first[k], 0, 0);
+        foreach (second[k]) send_access(second[k], 0, 0);
+      end
+      wait_idle();
+      queued_index = index_of(word_of(first[FIRST - 1]), 0);
+      if (model.table_entry[queued_index].tag != tag_of(first[FIRST - 1])) queued_index++;
+      other_index = index_of({8'd50, 2'(bank)}, 0);
+      pacing = 0;
+      for (int delay = 0; delay < LATEST; delay++) begin
+        for (int queued = 0; queued < 2; queued++) begin
+          bit [31:0] value;
+          bit [31:0] status;
+          hold_slots();
+          write_reg(DEBUG_INDEX, queued ? queued_index : other_index);
+          foreach (first[k]) send_access(first[k], 0, 0);
+          push_slot(read_slot(DEBUG_ENTRY_LO));
+          foreach (second[k]) send_access(second[k], 0, 0);
+          for (int k = 0; k < delay; k++) write_reg(LIFETIME, model.lifetime);
+          push_slot(read_slot(STATUS));
+          release_slots();
+          take_response(DEBUG_ENTRY_LO, value);
+          take_response(STATUS, status);
+          if (queued) idle_queued[delay] = status[1];
+          else idle_other[delay] = status[1];
+          wait_idle();
+        end
+      end
+      pacing = 1;
+      $display("bank %0d: idle with the word queued %b, with another word %b", bank, idle_queued, idle_other);
+      if ((idle_other & ~idle_queued) != 0 || (idle_queued & ~idle_other) == 0)
+        fail($sformatf("bank %0d: STATUS.IDLE with the debug word queued %b, with another word %b, by register writes before the read", bank, idle_queued, idle_other));
+    end
+    check_exact("debug reads of queued words");
   endtask
 
   // descriptor backpressure
@@ -1947,6 +2196,85 @@ module hmu_tb;
     check_exact("after scan");
   endtask
 
+  // rec_ready after resets of the minimum length. the core side ends its
+  // hold at the fifth core edge after rst_core_n rises, or at the fourth
+  // core edge after the fabric side drops its reset flag, three fabric
+  // edges after rst_fabric_n rises, whichever is later. rec_ready rises at
+  // the third fabric edge after that. a FIFO pointer cleared when it should
+  // be kept, or kept when it should be cleared, leaves the read pointer
+  // steps to make first
+  longint beats_at_clear = 0;
+  realtime core_path_end;
+  realtime fabric_path_end;
+
+  task automatic release_deadlines(bit core);
+    core_path_end = core ? 0 : $realtime;
+    fabric_path_end = 0;
+    fork
+      begin
+        if (core) begin
+          repeat (5) @(posedge clk_core);
+          repeat (3) @(posedge clk_fabric);
+          core_path_end = $realtime;
+        end
+      end
+      begin
+        repeat (3) @(posedge clk_fabric);
+        repeat (4) @(posedge clk_core);
+        repeat (3) @(posedge clk_fabric);
+        fabric_path_end = $realtime;
+      end
+    join_none
+  endtask
+
+  task automatic check_release(bit core, string label);
+    realtime rise;
+    wait_core(20 + rand_below(8));
+    #0.3;
+    if (core) beats_at_clear = accepted_beats;
+    pulse(core, 1);
+    rise = $realtime;
+    release_deadlines(core);
+    wait (core_path_end > 0 && fabric_path_end > 0);
+    #0.1;
+    if (rec_ready !== 1'b1) fail($sformatf("%s: rec_ready still low %0.3f ns after the reset pins rose", label, $realtime - rise));
+  endtask
+
+  // both resets with the FIFO pointers at several places, then fabric
+  // resets with one beat between them
+  task automatic reset_release_deadlines();
+    localparam int PLACES[8] = '{1, 2, 3, 4, 6, 9, 12, 15};
+    pulse(1, 1);
+    beats_at_clear = accepted_beats;
+    model.reset();
+    wait_ready();
+    foreach (PLACES[k]) begin
+      int place;
+      set_ctrl(1, 1);
+      drain();
+      wait_idle();
+      place = int'((accepted_beats - beats_at_clear) % 16);
+      while (place != PLACES[k]) begin
+        bit [39:0] page;
+        page = reset_pages[rand_below(reset_pages.size())];
+        model.access(page, 0, page_tier[page]);
+        beats.push_back({empty_slot(), access_slot(page, 0, page_tier[page])});
+        place = (place + 1) % 16;
+      end
+      drain();
+      check_release(1, $sformatf("both resets with the FIFO pointers at %0d", PLACES[k]));
+      model.reset();
+      wait_ready();
+    end
+    set_ctrl(1, 1);
+    for (int n = 0; n < 12; n++) begin
+      send_access(reset_pages[rand_below(reset_pages.size())], 0, 0);
+      drain();
+      check_release(0, $sformatf("fabric reset %0d", n));
+    end
+    check_exact("resets of the minimum length");
+  endtask
+
   task automatic test_resets();
     power_up();
     set_ctrl(1, 1);
@@ -2062,6 +2390,8 @@ module hmu_tb;
     fabric_reset_at_first_pop();
     $display("subtest scan_en high with writes queued");
     scan_with_writes_queued();
+    $display("subtest rec_ready after resets of the minimum length");
+    reset_release_deadlines();
   endtask
 
   // design review cases
@@ -2512,6 +2842,400 @@ module hmu_tb;
     check_loose("DR-7");
   endtask
 
+  // STATUS.DROP
+
+  // both resets as at power-up, with the pins released 0.3 ns after a core
+  // edge. the slots that follow wait in the bench until rec_ready rises, so
+  // the FIFO is full when READY rises and the core side then takes one slot
+  // per cycle. every pass with the same slots repeats cycle for cycle
+  task automatic restart_queued();
+    rst_core_n = 0;
+    rst_fabric_n = 0;
+    wait_core(30);
+    beats.delete();
+    pending_full = 0;
+    #0.3;
+    rst_core_n = 1;
+    rst_fabric_n = 1;
+    model.reset();
+    reset_sync_counts();
+  endtask
+
+  // a full table at count 1, a quarter of it at count 4, written with
+  // LIFETIME 0 so that every expiry field holds epoch 0. LIFETIME 1 expires
+  // the whole table at the first boundary, where the sweep asks to move
+  // each entry at count 4 down one queue more than the halving does, and
+  // offers again every append that the fill at full rate lost
+  localparam int SWEEP_WARM = 512;
+  localparam longint SWEEP_CLEAR = EPOCH_CYCLES - 40;
+  localparam longint SWEEP_CHECK = EPOCH_CYCLES + 1400;
+
+  bit [63:0] sweep_slots[$];
+  bit [63:0] filler_slot;
+
+  function automatic void build_sweep_slots();
+    bit [39:0] pages[$];
+    sweep_slots.delete();
+    for (int w = 0; w < WORDS; w++) begin
+      bit [29:0] tag;
+      tag = rand_tag();
+      pages.push_back(page_at(10'(w), tag));
+      pages.push_back(page_at(10'(w), tag ^ 30'h1555));
+    end
+    for (int k = pages.size() - 1; k > 0; k--) begin
+      int other;
+      bit [39:0] page;
+      other = rand_below(k + 1);
+      page = pages[k];
+      pages[k] = pages[other];
+      pages[other] = page;
+    end
+    sweep_slots.push_back(write_slot(CTRL, 0));
+    sweep_slots.push_back(write_slot(LIFETIME, 0));
+    foreach (pages[k]) sweep_slots.push_back(access_slot(pages[k], k % 2, k % 3 == 0));
+    for (int round = 0; round < 3; round++) begin
+      for (int k = 0; k < SWEEP_WARM; k++) sweep_slots.push_back(access_slot(pages[k], 0, 0));
+    end
+    sweep_slots.push_back(write_slot(LIFETIME, 1));
+    sweep_slots.push_back(read_slot(DROPPED));
+    sweep_slots.push_back(read_slot(EPOCH));
+    filler_slot = write_slot(STATUS, 32'hffff_ffff);
+  endfunction
+
+  // a slot reaches the register unit after the crossing and the ingress,
+  // a delay that the bench does not know but that is the same for every
+  // slot, and the unit takes a write or samples a read in the cycle of its
+  // slot. register slots with no record between them pass one per cycle,
+  // so a slot's cycle is that of the EPOCH read plus its distance from the
+  // read in slots. cycles here count from READY, epoch * 4096 + cycle
+  longint ruler_next;
+
+  typedef struct {
+    bit [7:0] address;
+    longint   cycle;
+  } timed_read_t;
+
+  timed_read_t ruler_reads[$];
+
+  function automatic void ruler_push(bit [63:0] slot);
+    push_slot(slot);
+    if (slot[63:62] == 2'd3) begin
+      timed_read_t read;
+      read.address = slot[39:32];
+      read.cycle = ruler_next;
+      ruler_reads.push_back(read);
+    end
+    ruler_next++;
+  endfunction
+
+  function automatic void ruler_fill(longint cycle);
+    while (ruler_next < cycle) ruler_push(filler_slot);
+  endfunction
+
+  function automatic longint absolute_cycle(bit [31:0] epoch_value);
+    return longint'(epoch_value[7:0]) * EPOCH_CYCLES + longint'(epoch_value[27:16]);
+  endfunction
+
+  typedef struct {
+    bit [31:0] fill_dropped;
+    longint    calibration;
+    bit [31:0] status_cleared;
+    bit [31:0] status_after;
+    bit [31:0] dropped_after;
+    bit [31:0] status_end;
+    bit [31:0] dropped_end;
+    bit [31:0] relinks_end;
+    longint    read_cycle[$];
+    bit [31:0] read_value[$];
+  } sweep_result_t;
+
+  // the survey reads DROPPED every other cycle through the sweep. a pass
+  // reads STATUS in the same cycles instead and clears DROPPED at clear_at,
+  // reading STATUS one cycle and DROPPED three cycles after that write
+  task automatic sweep_pass(bit survey, longint clear_at, output sweep_result_t result);
+    bit [31:0] value;
+    restart_queued();
+    ruler_reads.delete();
+
+    // fill, then the EPOCH read
+    foreach (sweep_slots[k]) push_slot(sweep_slots[k]);
+    for (int k = 0; k < 200; k++) push_slot(filler_slot);
+    take_response(DROPPED, result.fill_dropped);
+    take_response(EPOCH, value);
+    result.calibration = absolute_cycle(value);
+    ruler_next = result.calibration + 201;
+    if (ruler_next > SWEEP_CLEAR) fail($sformatf("sweep case: the records were through only at cycle %0d", result.calibration));
+
+    // DROPPED cleared once the sweep of epoch 0 is through
+    ruler_fill(SWEEP_CLEAR);
+    ruler_push(write_slot(DROPPED, 0));
+    ruler_push(read_slot(STATUS));
+    for (longint cycle = SWEEP_CLEAR + 3; cycle < SWEEP_CHECK - 1; cycle += 2) begin
+      if (!survey && cycle >= clear_at && ruler_next <= clear_at) begin
+        ruler_fill(clear_at);
+        ruler_push(write_slot(DROPPED, rand32()));
+        ruler_push(read_slot(STATUS));
+        ruler_push(filler_slot);
+        ruler_push(read_slot(DROPPED));
+      end
+      // a read right behind another waits a cycle for the response register
+      if (cycle <= ruler_next) continue;
+      ruler_fill(cycle);
+      ruler_push(read_slot(survey ? DROPPED : STATUS));
+    end
+    if (!survey && ruler_next <= clear_at) fail($sformatf("sweep case: no room for the clearing write at cycle %0d", clear_at));
+    ruler_fill(SWEEP_CHECK);
+    ruler_push(read_slot(EPOCH));
+    ruler_fill(SWEEP_CHECK + 4);
+    ruler_push(write_slot(CTRL, 1));
+    flush();
+
+    // responses in the order of the reads
+    foreach (ruler_reads[k]) begin
+      longint cycle;
+      cycle = ruler_reads[k].cycle;
+      take_response(ruler_reads[k].address, value);
+      if (ruler_reads[k].address == EPOCH) begin
+        if (absolute_cycle(value) != cycle)
+          fail($sformatf("sweep case: EPOCH read at cycle %0d where the slots put it at %0d", absolute_cycle(value), cycle));
+      end else if (k == 0) begin
+        result.status_cleared = value;
+      end else if (!survey && cycle == clear_at + 1) begin
+        result.status_after = value;
+      end else if (!survey && cycle == clear_at + 3) begin
+        result.dropped_after = value;
+      end else begin
+        result.read_cycle.push_back(cycle);
+        result.read_value.push_back(value);
+      end
+    end
+
+    // quiet point
+    wait_idle();
+    read_reg(STATUS, result.status_end);
+    read_reg(DROPPED, result.dropped_end);
+    read_reg(RELINKS, result.relinks_end);
+    if (!result.status_end[2]) fail("sweep case: STATUS.SWEPT is 0 at the quiet point, so the sweep may not be through");
+    check_quiet_drop("sweep case", result.status_end, result.dropped_end);
+  endtask
+
+  // passes repeat the survey up to the clearing write
+  function automatic void compare_pass(string label, sweep_result_t pass, sweep_result_t survey);
+    if (pass.fill_dropped != survey.fill_dropped || pass.calibration != survey.calibration ||
+        pass.status_cleared != survey.status_cleared || pass.relinks_end != survey.relinks_end)
+      fail($sformatf("%s: the pass does not repeat the survey (drops %0d/%0d, EPOCH read at %0d/%0d, STATUS %h/%h, RELINKS %0d/%0d)",
+                     label, pass.fill_dropped, survey.fill_dropped, pass.calibration, survey.calibration,
+                     pass.status_cleared, survey.status_cleared, pass.relinks_end, survey.relinks_end));
+  endfunction
+
+  // DROP in every STATUS read of a pass: before the write, set once the
+  // survey's DROPPED has counted a drop in the same cycle, and after the
+  // write, set once a drop has come at or after the write
+  function automatic void check_pass(string label, sweep_result_t pass, sweep_result_t survey, longint clear_at, longint drop_cycle,
+                                     bit drop_with_write);
+    int shown;
+    shown = 0;
+    foreach (pass.read_cycle[k]) begin
+      longint cycle;
+      int index;
+      bit expected;
+      cycle = pass.read_cycle[k];
+      index = int'((cycle - survey.read_cycle[0]) / 2);
+      if (cycle < clear_at) expected = survey.read_value[index] != 0;
+      else expected = drop_cycle >= clear_at;
+      if (pass.read_value[k][3] != expected && shown < 4) begin
+        fail($sformatf("%s: STATUS.DROP is %0d at cycle %0d, expected %0d", label, pass.read_value[k][3], cycle, expected));
+        shown++;
+      end
+    end
+    if (pass.status_after[3] != drop_with_write)
+      fail($sformatf("%s: STATUS.DROP is %0d in the cycle after the clearing write, expected %0d", label, pass.status_after[3], drop_with_write));
+    if (pass.dropped_after != pass.dropped_end)
+      fail($sformatf("%s: DROPPED %0d three cycles after the write, %0d at the end, though no drop came later", label, pass.dropped_after, pass.dropped_end));
+    if (pass.status_end[3] != (drop_cycle >= clear_at) || (pass.dropped_end != 0) != (drop_cycle >= clear_at))
+      fail($sformatf("%s: DROP %0d and DROPPED %0d at the end", label, pass.status_end[3], pass.dropped_end));
+    // at a cycle the survey read, the write leaves what the survey counted from there on
+    if ((clear_at - survey.read_cycle[0]) % 2 == 0 && pass.dropped_end != survey.dropped_end - survey.read_value[(clear_at - survey.read_cycle[0]) / 2])
+      fail($sformatf("%s: DROPPED %0d at the end, where the survey counted %0d drops from cycle %0d on", label, pass.dropped_end,
+                     survey.dropped_end - survey.read_value[(clear_at - survey.read_cycle[0]) / 2], clear_at));
+  endfunction
+
+  // the clearing write of DROPPED one cycle before, in and after the last
+  // drop of the sweep. the survey brackets that drop between two reads of
+  // DROPPED, two cycles apart, and a pass with the write at the later of
+  // the two cycles tells which it was. the sweep repeats cycle for cycle
+  // from the core reset on, and a register slot's cycle is known from the
+  // EPOCH read, so the write lands in the cycle that the bench names. the
+  // write in the cycle of the last drop must leave DROPPED above 0 and the
+  // write one cycle later must leave it at 0, which proves that the two met
+  task automatic drop_sweep_steps();
+    sweep_result_t survey;
+    sweep_result_t deciding;
+    sweep_result_t earlier;
+    sweep_result_t meeting;
+    sweep_result_t later;
+    int last;
+    longint step;
+    longint drop_cycle;
+    build_sweep_slots();
+    sweep_pass(1, 0, survey);
+    last = -1;
+    foreach (survey.read_value[k]) begin
+      if (k > 0 && survey.read_value[k] < survey.read_value[k - 1]) fail("survey: DROPPED fell with no write");
+      if (survey.read_value[k] != survey.dropped_end) last = k;
+    end
+    $display("sweep case: %0d drops in the fill, records through at cycle %0d, %0d drops after the clear at cycle %0d",
+             survey.fill_dropped, survey.calibration, survey.dropped_end, SWEEP_CLEAR);
+    if (survey.read_value[0] == 0 && survey.status_cleared[3]) fail("survey: STATUS.DROP is 1 after the clear with no drop since");
+    if (last < 0 || last + 1 >= survey.read_value.size() || survey.read_cycle[last] < EPOCH_CYCLES) begin
+      fail("survey: no drop in the sweep of epoch 1, or drops until the end of the survey");
+      return;
+    end
+    step = survey.read_cycle[last];
+    sweep_pass(0, step + 1, deciding);
+    if (deciding.dropped_end != 0) begin
+      drop_cycle = step + 1;
+      meeting = deciding;
+      sweep_pass(0, step, earlier);
+      sweep_pass(0, step + 2, later);
+    end else begin
+      drop_cycle = step;
+      later = deciding;
+      sweep_pass(0, step - 1, earlier);
+      sweep_pass(0, step, meeting);
+    end
+    $display("sweep case: last drop at epoch 1 cycle %0d, DROPPED %0d to %0d between the reads at cycles %0d and %0d",
+             drop_cycle - EPOCH_CYCLES, survey.read_value[last], survey.read_value[last + 1], step - EPOCH_CYCLES, step + 2 - EPOCH_CYCLES);
+    $display("  write one cycle before: DROP %0d DROPPED %0d", earlier.status_end[3], earlier.dropped_end);
+    $display("  write in the same cycle: DROP %0d DROPPED %0d, DROP %0d in the next cycle", meeting.status_end[3], meeting.dropped_end, meeting.status_after[3]);
+    $display("  write one cycle after: DROP %0d DROPPED %0d", later.status_end[3], later.dropped_end);
+    compare_pass("write before the last drop", earlier, survey);
+    compare_pass("write with the last drop", meeting, survey);
+    compare_pass("write after the last drop", later, survey);
+    // the two earlier writes differ by the drops of the cycle before the last
+    check_pass("write before the last drop", earlier, survey, drop_cycle - 1, drop_cycle, earlier.dropped_end > meeting.dropped_end);
+    check_pass("write with the last drop", meeting, survey, drop_cycle, drop_cycle, 1);
+    check_pass("write after the last drop", later, survey, drop_cycle + 1, drop_cycle, 0);
+    if (meeting.dropped_end == 0 || later.dropped_end != 0) fail("sweep case: the clearing write did not meet the last drop");
+    if (earlier.dropped_end < meeting.dropped_end) fail("sweep case: a write one cycle earlier kept fewer drops");
+  endtask
+
+  // fills at full rate, far above the relink rate
+  function automatic void fill_burst(int records);
+    for (int k = 0; k < records; k++) begin
+      bit [39:0] page;
+      page = random_page();
+      page_known[page] = 1;
+      page_tier[page] = 0;
+      push_slot(access_slot(page, 0, 0));
+    end
+  endfunction
+
+  task automatic drop_core_reset();
+    bit [31:0] status;
+    bit [31:0] dropped;
+    power_up();
+
+    // drops before the reset
+    set_ctrl(1, 0);
+    fill_burst(100);
+    read_reg(STATUS, status);
+    read_reg(DROPPED, dropped);
+    if (dropped == 0 || !status[3]) fail($sformatf("core reset case: DROP %0d and DROPPED %0d after a burst of fills", status[3], dropped));
+
+    // the pin falls while fills still arrive and are dropped
+    fill_burst(300);
+    flush();
+    wait_core(80);
+    rst_core_n = 0;
+    #10.0;
+    beats.delete();
+    pending_full = 0;
+    clear_accepted();
+    log_accepted = 1;
+    push_slot(read_slot(STATUS));
+    flush();
+    #10.0;
+    rst_core_n = 1;
+    model.reset();
+    reset_sync_counts();
+
+    // first slot after the reset
+    take_response(STATUS, status);
+    log_accepted = 0;
+    if (accepted_log.size() == 0 || accepted_log[0][63:62] != 2'd3 || accepted_log[0][39:32] != STATUS)
+      fail("core reset case: the STATUS read was not the first slot after the reset");
+    $display("core reset case: first STATUS after the reset reads %h", status);
+    if (!status[0] || status[2] || status[3])
+      fail($sformatf("core reset case: first STATUS after the reset reads %h, READY 1 SWEPT 0 DROP 0 expected", status));
+    check_reg(DROPPED, "core reset case");
+    set_ctrl(1, 0);
+    wait_idle();
+    read_reg(STATUS, status);
+    read_reg(DROPPED, dropped);
+    check_quiet_drop("core reset case", status, dropped);
+  endtask
+
+  task automatic drop_fabric_reset();
+    bit [31:0] status;
+    bit [31:0] dropped_before;
+    bit [31:0] dropped_after;
+
+    // DROP set at rest
+    set_ctrl(1, 0);
+    fill_burst(100);
+    flush();
+    wait_idle();
+    read_reg(STATUS, status);
+    read_reg(DROPPED, dropped_before);
+    if (!status[3] || dropped_before == 0) fail($sformatf("fabric reset case: DROP %0d and DROPPED %0d before the reset", status[3], dropped_before));
+
+    // fabric reset alone
+    pulse(0, 1);
+    read_reg(STATUS, status);
+    read_reg(DROPPED, dropped_after);
+    if (!status[3]) fail("fabric reset case: STATUS.DROP cleared by a fabric reset alone");
+    if (dropped_after != dropped_before) fail($sformatf("fabric reset case: DROPPED %0d before the reset and %0d after", dropped_before, dropped_after));
+
+    // a clearing write at rest
+    write_reg(DROPPED, 0);
+    read_reg(STATUS, status);
+    read_reg(DROPPED, dropped_after);
+    if (status[3] || dropped_after != 0) fail($sformatf("fabric reset case: DROP %0d and DROPPED %0d after the clearing write", status[3], dropped_after));
+
+    // fills dropped around a fabric reset
+    fill_burst(200);
+    flush();
+    wait_core(60);
+    pulse(0, 1);
+    drain();
+    wait_idle();
+    read_reg(STATUS, status);
+    read_reg(DROPPED, dropped_after);
+    if (!status[3] || dropped_after == 0) fail($sformatf("fabric reset case: DROP %0d and DROPPED %0d after fills around the reset", status[3], dropped_after));
+  endtask
+
+  task automatic test_drop_flag();
+    $display("subtest DROPPED cleared in the cycles around the last sweep drop");
+    drop_sweep_steps();
+    $display("subtest core reset while fills are dropped");
+    drop_core_reset();
+    $display("subtest fabric reset alone with DROP set");
+    drop_fabric_reset();
+  endtask
+
+  // every run ends at a quiet point, where DROP equals (DROPPED != 0)
+  task automatic final_quiet_point();
+    bit [31:0] status;
+    bit [31:0] dropped;
+    set_ctrl(1, model.select);
+    flush();
+    wait_idle();
+    read_reg(STATUS, status);
+    read_reg(DROPPED, dropped);
+    check_quiet_drop("end of the run", status, dropped);
+  endtask
+
   bit test_started = 0;
   bit test_done = 0;
 
@@ -2547,10 +3271,13 @@ module hmu_tb;
     end
   end
 
+  // the bench allows twelve runs, so the run of the registers also takes
+  // the cases of STATUS.DROP, which +test=drop_flag runs alone
   initial begin
     wait (test_started);
     if (test_name == "registers") begin
       test_registers();
+      test_drop_flag();
       test_done = 1;
     end
   end
@@ -2611,6 +3338,14 @@ module hmu_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "drop_flag") begin
+      test_drop_flag();
+      test_done = 1;
+    end
+  end
+
 
   initial begin
     model = new();
@@ -2619,10 +3354,12 @@ module hmu_tb;
     $display("test %s seed %0d core phase %0.2f ns fabric phase %0.2f ns", test_name, seed, core_phase, fabric_phase);
     test_started = 1;
     if (!(test_name inside {"workload", "full_table", "miss_heavy", "one_bank", "registers", "backpressure", "expiry",
-                            "resets", "review_lists", "review_epochs", "review_exact", "review_throughput"}))
+                            "resets", "review_lists", "review_epochs", "review_exact", "review_throughput", "drop_flag"}))
       fail($sformatf("unknown test %s", test_name));
-    else
+    else begin
       wait (test_done);
+      final_quiet_point();
+    end
     drain();
     wait_core(50);
     $display("checks: %0d exact, %0d list, %0d epoch steps, %0d promotions, %0d demotions",
