--- a/tb/fecht_dpd_tb.sv
+++ b/tb/fecht_dpd_tb.sv
@@ -3231,6 +3231,154 @@
     $display("%s: round %s stopped by the core reset, %0d errors so far", test_name, crc_round, errors);
   endtask
 
+  // Take the iteration's end when either outcome is allowed, and return whether it was a link error
+  task automatic crc_round_outcome(output bit link_error);
+    logic [31:0] value;
+    bit seen;
+    link_error = 1'b0;
+    wait_irq(80, seen);
+    if (!seen)
+      return;
+    apb_read(REG_IRQ_STATUS, value);
+    link_error = value[IRQ_LINK_ERROR];
+  endtask
+
+  // Rounds on the release, the lane fault and the slip around a capture's CRC results
+  task automatic check_crc_timing_rounds();
+    longint multiblock;
+    longint capture_release;
+    longint deskew_release;
+    longint fault_cycle;
+    longint word;
+    realtime rise;
+    bit link_error;
+
+    // Release the capture while lane 1 is held in reset, which the deskew ignores, and start the
+    // deskew five multiblocks later. The observation window starts after that release, so it holds
+    // the later run's samples and the capture closes clean.
+    prepare_crc_round("release_lane_in_reset", 1'b0, params[2] + 5 * MULTIBLOCK_CYCLES);
+    multiblock = lane_grid[1] / 32 + 16;
+    rise = origin + (32.0 * multiblock - 69.5 + lane_phase[1]) * lane_period[1];
+    if (rise - 300.0 * lane_period[1] < $realtime)
+      fail($sformatf("%s: the round came too late for the reset of lane 1", crc_round));
+    #(rise - 300.0 * lane_period[1] - $realtime);
+    lane_rst_n[1] = 1'b0;
+    wait_core_cycles(16);
+    start_crc_round(multiblock - 5);
+    if (core_cycle + 16 > release_cycle)
+      fail($sformatf("%s: the start came too late for the release", crc_round));
+    wait_release();
+    wait_core_cycles(16);
+    apb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_RUNNING | 32'h1 << (4 + 1));
+    if (rise < $realtime)
+      fail($sformatf("%s: lane 1 left its reset late", crc_round));
+    else
+      #(rise - $realtime);
+    lane_rst_n[1] = 1'b1;
+    capture_release = release_cycle;
+    release_cycle = MULTIBLOCK_CYCLES * multiblock + longint'(params[8]);
+    $display("%s: %s released the deskew at core cycle %0d, window from %0d", test_name, crc_round,
+             release_cycle, capture_release + params[1] + params[2] + 5 * MULTIBLOCK_CYCLES + 1);
+    wait_release();
+    wait_core_cycles(16);
+    apb_expect(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING);
+    end_crc_round(1'b0, 16'h0, 1'b0);
+
+    // Release the capture while lane 1 hunts for lock after a reset, with no later release before
+    // the observation window, which then finds no samples
+    prepare_crc_round("release_lane_unaligned", 1'b0, params[2]);
+    multiblock = lane_grid[1] / 32 + 12;
+    rise = origin + (32.0 * multiblock - 69.5 + lane_phase[1]) * lane_period[1];
+    if (rise - 200.0 * lane_period[1] < $realtime)
+      fail($sformatf("%s: the round came too late for the reset of lane 1", crc_round));
+    #(rise - 200.0 * lane_period[1] - $realtime);
+    lane_rst_n[1] = 1'b0;
+    wait_core_cycles(16);
+    start_crc_round(multiblock - 1);
+    if (rise < $realtime)
+      fail($sformatf("%s: lane 1 left its reset late", crc_round));
+    else
+      #(rise - $realtime);
+    lane_rst_n[1] = 1'b1;
+    if (core_cycle + 16 > release_cycle)
+      fail($sformatf("%s: the lane came out of reset after the release", crc_round));
+    wait_release();
+    wait_core_cycles(16);
+    apb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_RUNNING | 32'h1 << (4 + 1));
+    end_crc_round(1'b1, 16'h0, 1'b0);
+
+    // Sweep lane 2's reset in steps of one core cycle against the deskew's reads, between the
+    // rounds lane_reset_fault_first and lane_reset_crc_first. A lane reset acts only at the lane's
+    // own edges, so the reset stays a quarter lane cycle after an edge and the release moves up to
+    // three core cycles earlier instead, inside the release window. Some steps put the deskew's
+    // lane fault into the word cycle of the failed block-15 word, and every step must close with a
+    // link error.
+    for (int step = 1; step < 16; step++) begin
+      prepare_crc_round($sformatf("lane_reset_step_%0d", step), 1'b0, params[2]);
+      start_crc_round(lane_grid[2] / 32 + 5);
+      release_cycle -= step % 4;
+      if (core_cycle + 16 > release_cycle)
+        fail($sformatf("%s: the start came too late for the release", crc_round));
+      multiblock = released_multiblock() + 1;
+      set_crc_fault(2, multiblock);
+      $display("%s: %s release moved to core cycle %0d, lane 2 reset %0d.25 lane cycles after the failed word",
+               test_name, crc_round, release_cycle, 1 + step / 4);
+      wait_lane_word(2, 32 * (multiblock + 1) + 15 + 1 + step / 4);
+      #(0.25 * lane_period[2]);
+      reset_lane(2);
+      end_crc_round(1'b1, 16'h1 << (4 * 2 + LANE_ERR_CRC), 1'b1);
+      wait_aligned();
+    end
+
+    // Hold back lane 1 by eight words while the deskew runs, so that its read of the first late
+    // word finds no word and the lane fault follows in the next cycle. The capture is released in
+    // the cycle of the lane fault, its cycle 0, where the fault must not count, and then in the
+    // cycle before it, so that the fault falls in cycle 1 and counts. The deskew is released again
+    // after lane 1 has been restored, before the observation window.
+    for (int round = 0; round < 2; round++) begin
+      prepare_crc_round(round == 0 ? "fault_in_cycle_0" : "fault_in_cycle_1", 1'b0,
+                        params[2] + 8 * MULTIBLOCK_CYCLES);
+      start_deskew();
+      deskew_release = release_cycle;
+      begin_iteration(crc_path);
+      word = 32 * (core_cycle / MULTIBLOCK_CYCLES + 3) + 8;
+      fault_cycle = deskew_release + 2 + 4 * (word - 32 * (deskew_release / MULTIBLOCK_CYCLES));
+      source1.gap_first = word - 1;
+      source1.gap_last = word + 6;
+      release_cycle = fault_cycle - round;
+      capture_release = release_cycle;
+      $display("%s: %s deskew released at core cycle %0d, lane fault due at %0d, capture released at %0d",
+               test_name, crc_round, deskew_release, fault_cycle, release_cycle);
+      wait_release();
+      wait_core_cycles(16);
+      apb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_RUNNING);
+      restore_lane(1);
+      wait_aligned();
+      schedule_release(-1);
+      if (release_cycle + 2 > capture_release + params[1] + params[2] + 8 * MULTIBLOCK_CYCLES)
+        fail($sformatf("%s: the deskew's release came after the window's start", crc_round));
+      wait_release();
+      wait_core_cycles(16);
+      apb_expect(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING);
+      end_crc_round(round == 1, 16'h1 << (4 * 1 + LANE_ERR_LAP), 1'b1);
+    end
+
+    // Slip lane 2 by a word at block 6 of the multiblock whose block 15 carries the result that
+    // closes the status. The lane finds the slip at block 31, after the close. The closing word
+    // carries the slipped CRC bits, so the capture closes with lane 2's CRC error or, where those
+    // bits happen to match, clean. MISALIGN must follow in either case.
+    prepare_crc_round("slip_in_closing_multiblock", 1'b0, params[2]);
+    start_crc_round();
+    set_slip(2, 32 * (run_multiblock(last_sample()) + 1) + 6, 1);
+    crc_round_outcome(link_error);
+    $display("%s: %s closed %s", test_name, crc_round, link_error ? "with a link error" : "clean");
+    end_crc_round(link_error, 16'h1 << (4 * 2 + LANE_ERR_MISALIGN) | 16'(link_error) << (4 * 2 + LANE_ERR_CRC),
+                  1'b1);
+    apb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_RUNNING);
+    restore_lane(2);
+    wait_aligned();
+  endtask
+
   task automatic check_crc_rounds();
     longint multiblock;
     longint capture_release;
@@ -3417,6 +3565,7 @@
     prepare_crc_round("start_after_core_reset", 1'b1, params[2]);
     start_crc_round();
     end_crc_round(1'b0, 16'h0, 1'b0, 1'b1);
+    check_crc_timing_rounds();
     $display("%s: CRC rounds checked", test_name);
   endtask
 
@@ -3472,7 +3621,7 @@
     if ($test$plusargs("test=apb_replay") && !$test$plusargs("watchdog_us="))
       limit_us = 800.0;
 
-    // Give link_hold's CRC rounds their nineteen captures
+    // Give link_hold's CRC rounds their thirty-nine captures
     if (($test$plusargs("crc_rounds") || $test$plusargs("test=crc_partial")) && !$test$plusargs("watchdog_us="))
       limit_us = 600.0;
     #(limit_us * 1000.0);
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -16,11 +16,15 @@
 # then over one of a master that holds it through the reset. The two share a run because the bench
 # takes twelve runs at most.
 #
-# link_hold, with +crc_rounds, goes on through nineteen captures on the CRC results of a capture:
+# link_hold, with +crc_rounds, goes on through thirty-nine captures on the CRC results of a capture:
 # errors before the window, at its start, in its last multiblock and after the close, on one lane
 # while another has no result (crc_partial), on several lanes, with partial or no results, and lane
-# faults, lane resets and core resets around an error or after a clean close. They share the run
-# for the same reason, and +test=crc_partial runs them alone.
+# faults, lane resets and core resets around an error or after a clean close. Then come a release
+# while lane 1 is in reset (a later release before the window, clean) or hunting for lock (none,
+# link error), fifteen captures that step lane 2's reset by a core cycle against the deskew's read
+# of its failed block-15 word (lane_reset_step_1 to 15), a lane fault in capture cycle 0 and in
+# cycle 1, and a one-word slip of lane 2 before block 15 of the closing multiblock. They share the
+# run for the same reason, and +test=crc_partial runs them alone.
 
 # Mutants left alive by the sign-off draw, and why no port test reaches them
 # 1: a_group_hot[1] never set in MAC lane 3. The sequencer sets a_step with a_sel[3] high on lane 3
