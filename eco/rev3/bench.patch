Revision 3's bench: ID 0x0C4D0103, and the result_races test in the search_slots run, a RESULTn_SCORE read swept across the write of its slot.
Applied after revision 1's and revision 2's patches, to a copy of its own.
diff -ruN a/tb/ocm_tb.sv b/tb/ocm_tb.sv
--- a/tb/ocm_tb.sv
+++ b/tb/ocm_tb.sv
@@ -31,12 +31,12 @@
   localparam int WINDOW_SNAPSHOT_A = 'h4000;
   localparam int WINDOW_SNAPSHOT_B = 'h4400;
 
-  localparam logic [31:0] CHIP_ID = 32'h0C4D0102;
+  localparam logic [31:0] CHIP_ID = 32'h0C4D0103;
   localparam logic [31:0] LOST_FLAG = 32'h8;
   localparam int HALF_CHIPS = 2046;
   localparam int SEARCH_CYCLES = NUM_PASSES * 512;
 
-  localparam string CASES = "build/rev2/src/tests/cases/";
+  localparam string CASES = "build/rev3/src/tests/cases/";
 
   // pins
   logic        clk;
@@ -2303,6 +2303,365 @@
     u_monitor.alarm_allowed = 1'b0;
   endtask
 
+  // result_races (revision 3): a RESULTn_SCORE read moved across the write of its slot in half periods
+
+  // Every code of a search writes its slot exactly SEARCH_CYCLES after the code before. The irq of code 0
+  // (code_done alone enabled) rises two edges after its write, so that edge gives the write edge of every later
+  // code. Each later code takes one step: a SCORE read whose 16th SCLK edge lies at a chosen offset from the
+  // write edge, once with the slot valid before the write and once with it free, or a read of the other slot's
+  // SCORE in the write's cycle.
+  //
+  // A read is expected to sample its register three core clock edges after the first edge that follows its 17th
+  // SCLK edge, so a 16th SCLK edge from 40 ns + 4 periods to 40 ns + 3 periods ahead of the write edge samples in
+  // the write's cycle. The six offsets start 40 ns + 5 periods ahead, an eighth of a period off the clock
+  // edges, and step by half a period: two are expected before the write's cycle, two in it and two after it.
+  // The outcomes are judged on their own; the spread is only checked to reach both sides of the write.
+
+  localparam int SWEEP_STEPS = 6;
+  localparam int SWEEP_CROSS_FIRST = 2;
+  localparam int SWEEP_CROSS_STEPS = 2;
+  localparam int SWEEP_SEARCHES = 5;
+
+  // what a code's write is used for
+  localparam int SWEEP_VALID = 0;
+  localparam int SWEEP_FREE = 1;
+  localparam int SWEEP_CROSS = 2;
+  localparam int SWEEP_FILL = 3;
+
+  // outcomes
+  localparam int SWEEP_BAD = -1;
+  localparam int SWEEP_BEFORE = 0;
+  localparam int SWEEP_SAME = 1;
+  localparam int SWEEP_AFTER = 2;
+  localparam int SWEEP_EARLY = 3;
+
+  int      sweep_outcome [2][2][SWEEP_STEPS];
+  realtime sweep_measured [2][2][SWEEP_STEPS];
+  int      sweep_cross [2][SWEEP_CROSS_STEPS];
+  realtime sweep_anchor;
+  realtime sweep_period;
+
+  // Clock edges are counted from an edge that the test waits for, at the period as simulated: the bench's 1 ps
+  // resolution can round half of `period` (at 7.8125 ns, to 3.906 ns), which over a search would move
+  // edge_time() by many cycles.
+  function automatic realtime sweep_edge(longint edge_number);
+    return sweep_anchor + edge_number * sweep_period;
+  endfunction
+
+  function automatic longint sweep_edge_of(realtime moment);
+    return longint'($floor((moment - sweep_anchor) / sweep_period + 0.25));
+  endfunction
+
+  // the edge of the first rise of irq after `since`, or -1
+  function automatic longint sweep_irq_rise(realtime since);
+    foreach (irq_times[index])
+      if (irq_times[index] > since && irq_levels[index] === 1'b1)
+        return sweep_edge_of(irq_times[index]);
+    return -1;
+  endfunction
+
+  function automatic realtime sweep_offset(int step);
+    return -40.0 - 5.0 * sweep_period + sweep_period / 8.0 + step * sweep_period / 2.0;
+  endfunction
+
+  function automatic string sweep_name(int outcome);
+    case (outcome)
+      SWEEP_BEFORE: return "before";
+      SWEEP_SAME: return "same cycle";
+      SWEEP_AFTER: return "after";
+      SWEEP_EARLY: return "before or same cycle";
+      default: return "no consistent outcome";
+    endcase
+  endfunction
+
+  task automatic test_result_races();
+    logic [31:0] data;
+    logic [31:0] pos;
+    logic [31:0] other_pos;
+    logic [31:0] flags;
+    logic [31:0] expected_flags;
+    logic [30:0] code_pos [0:255];
+    int          code_score [0:255];
+    int          codes;
+    int          first_seed;
+    int          slot_score [2];
+    logic [30:0] slot_pos [2];
+    bit          valid [2];
+    int          next_valid [2];
+    int          next_free [2];
+    int          next_cross [2];
+    int          slot;
+    int          other;
+    int          kind;
+    int          step;
+    int          result;
+    int          old_score;
+    int          steps_taken;
+    bit          old_valid;
+    bit          done;
+    longint      first_write;
+    longint      write;
+    longint      rise;
+    realtime     since;
+    realtime     seen;
+    realtime     offset;
+    string       what;
+    string       value;
+
+    $readmemh({CASES, "slots_snapshot.hex"}, snapshot);
+    $readmemh({CASES, "slots_expect.hex"}, expect_words);
+    if (expect_words[0] != NUM_CORRELATORS || expect_words[2] < 4) begin
+      fail($sformatf("cases were generated for %0d correlators and %0d codes, the package has %0d: run model/gen_cases.py",
+                     expect_words[0], expect_words[2], NUM_CORRELATORS));
+      return;
+    end
+    first_seed = expect_words[1];
+    codes = expect_words[2];
+    for (int code = 0; code < codes; code++) begin
+      code_pos[code] = {10'd0, 10'(first_seed + code), 11'(modulo(-int'(expect_words[3 + 3 * code + 1])))};
+      code_score[code] = expect_words[3 + 3 * code + 2];
+    end
+    for (int code = 0; code < codes; code++)
+      for (int earlier = 0; earlier < code; earlier++)
+        if (code_score[code] == code_score[earlier] || code_score[code] == 0)
+          fail($sformatf("codes %0d and %0d of the case have equal scores, so old and new cannot be told apart",
+                         earlier, code));
+
+    for (int index = 0; index < 2; index++) begin
+      for (int index_case = 0; index_case < 2; index_case++)
+        for (int index_step = 0; index_step < SWEEP_STEPS; index_step++) begin
+          sweep_outcome[index][index_case][index_step] = SWEEP_BAD;
+          sweep_measured[index][index_case][index_step] = 0.0;
+        end
+      for (int index_step = 0; index_step < SWEEP_CROSS_STEPS; index_step++)
+        sweep_cross[index][index_step] = -1;
+    end
+    slot_score = '{0, 0};
+    slot_pos = '{31'd0, 31'd0};
+    valid = '{1'b0, 1'b0};
+    next_valid = '{0, 0};
+    next_free = '{0, 0};
+    next_cross = '{0, 0};
+    steps_taken = 0;
+
+    start_chip();
+    write_snapshot(WINDOW_SNAPSHOT_A);
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    u_monitor.irq_allowed = 1'b1;
+    @(posedge clk);
+    sweep_anchor = $realtime;
+    @(posedge clk);
+    sweep_period = $realtime - sweep_anchor;
+
+    done = 1'b0;
+    for (int search = 0; search < SWEEP_SEARCHES && !done; search++) begin
+      reg_expect(REG_STATUS, 32'h1, $sformatf("no search running ahead of search %0d", search));
+      since = $realtime;
+      reg_write(REG_SEARCH, 32'h8000_0000 | (codes << 10) | first_seed);
+      wait_irq(2 * SEARCH_CYCLES, seen);
+      rise = sweep_irq_rise(since);
+      if (rise < 0) begin
+        fail($sformatf("search %0d: no irq for code 0", search));
+        return;
+      end
+      first_write = rise - 2;
+
+      for (int code = 0; code < codes && !done; code++) begin
+        slot = code % 2;
+        other = 1 - slot;
+        write = first_write + longint'(code) * SEARCH_CYCLES;
+        what = $sformatf("search %0d code %0d", search, code);
+
+        // the step that this write takes
+        step = -1;
+        if (code == 0) begin
+          kind = SWEEP_FILL;
+        end else if (valid[slot] && next_valid[slot] < SWEEP_STEPS) begin
+          kind = SWEEP_VALID;
+          step = next_valid[slot];
+          next_valid[slot]++;
+        end else if (next_free[slot] < SWEEP_STEPS) begin
+          kind = SWEEP_FREE;
+          step = next_free[slot];
+          next_free[slot]++;
+        end else if (next_cross[slot] < SWEEP_CROSS_STEPS && valid[other]) begin
+          kind = SWEEP_CROSS;
+          step = SWEEP_CROSS_FIRST + next_cross[slot];
+          sweep_cross[slot][next_cross[slot]] = step;
+          next_cross[slot]++;
+        end else begin
+          kind = SWEEP_FILL;
+        end
+
+        // a free slot for a FREE step: a SCORE read far from any write
+        if (kind == SWEEP_FREE && valid[slot]) begin
+          reg_expect(slot == 0 ? REG_RESULT0_SCORE : REG_RESULT1_SCORE, slot_score[slot],
+                     $sformatf("%s: SCORE read that frees slot %0d", what, slot));
+          reg_expect(slot == 0 ? REG_RESULT0_POS : REG_RESULT1_POS, {1'b0, slot_pos[slot]},
+                     $sformatf("%s: slot %0d POS after the SCORE read that frees it", what, slot));
+          valid[slot] = 1'b0;
+        end
+
+        old_valid = valid[slot];
+        old_score = slot_score[slot];
+        offset = 0.0;
+        data = '0;
+        if (kind != SWEEP_FILL) begin
+          wait_until(sweep_edge(write) + sweep_offset(step) - EDGE_16, what);
+          reg_read(kind == SWEEP_CROSS ? (other == 0 ? REG_RESULT0_SCORE : REG_RESULT1_SCORE)
+                                       : (slot == 0 ? REG_RESULT0_SCORE : REG_RESULT1_SCORE), data);
+          offset = u_spi.last_rise - (EDGE_56 - EDGE_16) - sweep_edge(write);
+        end
+        if ($realtime < sweep_edge(write + 8))
+          #(sweep_edge(write + 8) - $realtime);
+        if (code > 0 && sweep_irq_rise(sweep_edge(write - 16)) != write + 2)
+          fail($sformatf("%s: irq did not rise two edges after the write edge given by code 0", what));
+
+        // the slot's POS, IRQ_STATUS, and the other slot's POS after a CROSS read
+        reg_read(slot == 0 ? REG_RESULT0_POS : REG_RESULT1_POS, pos);
+        check($sformatf("%s: slot %0d POS fields", what, slot), {1'b0, pos[30:0]}, {1'b0, code_pos[code]});
+        reg_read(REG_IRQ_STATUS, flags);
+        expected_flags = 32'h1 | (code == codes - 1 ? 32'h2 : 32'h0);
+        check($sformatf("%s: IRQ_STATUS other than overrun", what), flags & ~32'h4, expected_flags);
+        if (kind == SWEEP_CROSS) begin
+          reg_read(other == 0 ? REG_RESULT0_POS : REG_RESULT1_POS, other_pos);
+          check($sformatf("%s: slot %0d POS after its SCORE read in the write of slot %0d", what, other, slot),
+                other_pos, {1'b0, slot_pos[other]});
+          valid[other] = other_pos[31];
+        end
+        clear_irq(32'h7);
+
+        if (kind == SWEEP_VALID || kind == SWEEP_FREE) begin
+          if (data === 32'(old_score))
+            value = "old score";
+          else if (data === 32'(code_score[code]))
+            value = "new score";
+          else
+            value = "neither score";
+          result = SWEEP_BAD;
+          if (kind == SWEEP_VALID) begin
+            if (data === 32'(old_score) && pos[31] && !flags[2])
+              result = SWEEP_BEFORE;
+            else if (data === 32'(old_score) && pos[31] && flags[2])
+              result = SWEEP_SAME;
+            else if (data === 32'(code_score[code]) && !pos[31] && flags[2])
+              result = SWEEP_AFTER;
+          end else begin
+            if (data === 32'(old_score) && pos[31] && !flags[2])
+              result = SWEEP_EARLY;
+            else if (data === 32'(code_score[code]) && !pos[31] && !flags[2])
+              result = SWEEP_AFTER;
+          end
+          sweep_outcome[slot][kind][step] = result;
+          sweep_measured[slot][kind][step] = offset;
+          $display("result_races: slot %0d %s, step %0d, 16th SCLK edge %0.2f ns from the write edge (%s): read %08x (%s), POS valid %0d, overrun %0d: %s",
+                   slot, kind == SWEEP_VALID ? "valid" : "free", step, offset, what, data, value, pos[31], flags[2],
+                   sweep_name(result));
+          if (result == SWEEP_BAD)
+            fail($sformatf("%s: SCORE read of slot %0d (%s before the write) %0.2f ns from the write edge read %08x (old %08x, new %08x), then POS valid %0d and overrun %0d",
+                           what, slot, kind == SWEEP_VALID ? "valid" : "free", offset, data, old_score,
+                           code_score[code], pos[31], flags[2]));
+          steps_taken++;
+        end else begin
+          if (kind == SWEEP_CROSS) begin
+            $display("result_races: slot %0d written, slot %0d SCORE read, 16th SCLK edge %0.2f ns from the write edge (%s): read %08x, slot %0d POS valid %0d, slot %0d POS valid %0d, overrun %0d: %s",
+                     slot, other, offset, what, data, other, other_pos[31], slot, pos[31], flags[2],
+                     data === 32'(slot_score[other]) && !other_pos[31] && pos[31] && flags[2] === old_valid
+                       ? "read and cleared" : "not as a read of a slot that is not written");
+            check($sformatf("%s: SCORE of slot %0d read in the write of slot %0d", what, other, slot), data,
+                  32'(slot_score[other]));
+            steps_taken++;
+          end
+          if (!pos[31] || flags[2] !== old_valid)
+            fail($sformatf("%s: slot %0d (%s before) written with no read of its SCORE: POS valid %0d, overrun %0d",
+                           what, slot, old_valid ? "valid" : "free", pos[31], flags[2]));
+        end
+        valid[slot] = pos[31];
+        slot_score[slot] = code_score[code];
+        slot_pos[slot] = code_pos[code];
+
+        // the rest of the search is not needed once every step is taken
+        done = 1'b1;
+        for (int index = 0; index < 2; index++)
+          if (next_valid[index] < SWEEP_STEPS || next_free[index] < SWEEP_STEPS || next_cross[index] < SWEEP_CROSS_STEPS)
+            done = 1'b0;
+        if (done)
+          $display("result_races: %0d steps taken by code %0d of search %0d", steps_taken, code, search);
+      end
+    end
+    if (!done)
+      fail($sformatf("the sweep took more than %0d searches", SWEEP_SEARCHES));
+    result_races_verdict();
+  endtask
+
+  // Each slot and case must see the write both before and after, the outcomes must keep their order as the read
+  // moves later, and the reads in the write's cycle must lie within one period. A free slot gives the same
+  // outcome before and in the write's cycle, so the valid slot's outcome at the same offset tells them apart.
+  task automatic result_races_verdict();
+    int      counts [3];
+    int      bad;
+    int      label;
+    int      last;
+    int      met;
+    realtime first_same;
+    realtime last_same;
+
+    for (int slot = 0; slot < 2; slot++)
+      for (int kind = SWEEP_VALID; kind <= SWEEP_FREE; kind++) begin
+        counts = '{0, 0, 0};
+        bad = 0;
+        last = SWEEP_BEFORE;
+        first_same = 1.0e9;
+        last_same = -1.0e9;
+        for (int step = 0; step < SWEEP_STEPS; step++) begin
+          label = sweep_outcome[slot][kind][step];
+          if (kind == SWEEP_FREE && label == SWEEP_EARLY)
+            label = sweep_outcome[slot][SWEEP_VALID][step] == SWEEP_AFTER ? SWEEP_BAD : sweep_outcome[slot][SWEEP_VALID][step];
+          else if (kind == SWEEP_FREE && label == SWEEP_AFTER && sweep_outcome[slot][SWEEP_VALID][step] != SWEEP_AFTER)
+            label = SWEEP_BAD;
+          if (label == SWEEP_BAD) begin
+            bad++;
+            if (kind == SWEEP_FREE && sweep_outcome[slot][SWEEP_FREE][step] != SWEEP_BAD)
+              fail($sformatf("slot %0d step %0d: free slot %s, valid slot %s at the same offset", slot, step,
+                             sweep_name(sweep_outcome[slot][SWEEP_FREE][step]), sweep_name(sweep_outcome[slot][SWEEP_VALID][step])));
+            continue;
+          end
+          if (label < last)
+            fail($sformatf("slot %0d %s: %s at %0.2f ns after a later outcome at an earlier offset", slot,
+                           kind == SWEEP_VALID ? "valid" : "free", sweep_name(label), sweep_measured[slot][kind][step]));
+          last = label;
+          counts[label]++;
+          if (label == SWEEP_SAME) begin
+            if (sweep_measured[slot][kind][step] < first_same)
+              first_same = sweep_measured[slot][kind][step];
+            if (sweep_measured[slot][kind][step] > last_same)
+              last_same = sweep_measured[slot][kind][step];
+          end
+        end
+        $display("result_races: slot %0d %s: %0d before, %0d in the write's cycle, %0d after, %0d with no consistent outcome",
+                 slot, kind == SWEEP_VALID ? "valid" : "free", counts[SWEEP_BEFORE], counts[SWEEP_SAME],
+                 counts[SWEEP_AFTER], bad);
+        if (counts[SWEEP_BEFORE] == 0 || counts[SWEEP_AFTER] == 0)
+          fail($sformatf("slot %0d %s: the sweep did not reach both sides of the write", slot,
+                         kind == SWEEP_VALID ? "valid" : "free"));
+        if (counts[SWEEP_SAME] > 0 && last_same - first_same >= sweep_period)
+          fail($sformatf("slot %0d %s: reads in the write's cycle from %0.2f to %0.2f ns, more than a period apart",
+                         slot, kind == SWEEP_VALID ? "valid" : "free", first_same, last_same));
+      end
+
+    // the reads of the other slot's SCORE must include one in the write's cycle
+    for (int slot = 0; slot < 2; slot++) begin
+      met = 0;
+      for (int index = 0; index < SWEEP_CROSS_STEPS; index++)
+        if (sweep_cross[slot][index] >= 0 && sweep_outcome[slot][SWEEP_VALID][sweep_cross[slot][index]] == SWEEP_SAME)
+          met++;
+      $display("result_races: %0d of %0d SCORE reads of slot %0d came in the cycle of a write of slot %0d", met,
+               SWEEP_CROSS_STEPS, 1 - slot, slot);
+      if (met == 0)
+        fail($sformatf("no SCORE read of slot %0d came in the cycle of a write of slot %0d", 1 - slot, slot));
+    end
+  endtask
+
   // jitter_long: the capture, tracking and workload runs, then a long run of both lanes, with every data
   // clock edge moved by up to one core clock period on each port on its own
 
@@ -2463,7 +2822,7 @@
     limit = 4.0e6;
     case (test_name)
       "workload": limit = 12.0e6;
-      "search_slots": limit = 2.0e6 + (NUM_CORRELATORS + 2) * SEARCH_CYCLES * 9.0;
+      "search_slots": limit = 6.0e6 + (NUM_CORRELATORS + 2 + SWEEP_SEARCHES * NUM_CORRELATORS + 1) * SEARCH_CYCLES * 9.0;
       "epoch_all": limit = 8.0e6;
       "capture": limit = 9.0e6 + 3 * SEARCH_CYCLES * 9.0;
       "tracking": limit = 14.0e6;
@@ -2484,7 +2843,11 @@
       "workload": test_workload();
       "spi": test_spi();
       "spi_test_mode": test_spi_test_mode();
-      "search_slots": test_search_slots();
+      "search_slots": begin
+        test_search_slots();
+        rst_n = 1'b0;
+        test_result_races();
+      end
       "epoch_all": test_epoch_all();
       "resets": test_resets();
       "capture": test_capture();
