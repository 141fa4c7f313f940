--- a/design.json
+++ b/design.json
@@ -114,7 +114,7 @@
       "+test=backpressure",
       "+test=lag",
       "+test=overflow",
-      "+test=link_hold",
+      "+test=link_hold +crc_rounds",
       "+test=late_fault",
       "+test=apb_replay +master_holds",
       "+test=fill_check"
--- a/tb/fecht_dpd_tb.sv
+++ b/tb/fecht_dpd_tb.sv
@@ -1480,7 +1480,20 @@
         source1.gap_last = NO_FAULT;
         source1.offset = 0;
       end
-      default: ;
+      2: begin
+        source2.block_shift = 0;
+        source2.slip_word = NO_FAULT;
+        source2.gap_first = NO_FAULT;
+        source2.gap_last = NO_FAULT;
+        source2.offset = 0;
+      end
+      default: begin
+        source3.block_shift = 0;
+        source3.slip_word = NO_FAULT;
+        source3.gap_first = NO_FAULT;
+        source3.gap_last = NO_FAULT;
+        source3.offset = 0;
+      end
     endcase
     #(LANE_RESET_CYCLES * lane_period[lane]);
     lane_rst_n[lane] = 1'b1;
@@ -1645,7 +1658,8 @@
     $display("%s: start after a one-block slip checked", test_name);
   endtask
 
-  // Check that the iteration after a link error starts from the unchanged present set
+  // Check that the iteration after a link error starts from the unchanged present set, then with
+  // +crc_rounds go on through the rounds on the CRC results of a capture
   task automatic test_link_hold();
     logic [35:0] coefficient;
     int cycles;
@@ -1672,6 +1686,8 @@
     clear_errors();
     check_start_status = 1'b1;
     run_iteration(1, cycles);
+    if ($test$plusargs("crc_rounds"))
+      check_crc_rounds();
   endtask
 
   // Inject a lane fault while the link status of a capture is still open
@@ -1739,56 +1755,6 @@
     end
   endtask
 
-  // Send a wrong CRC for the multiblock before the release on lane 2, with an observation window
-  // that starts at C + B = 24 and so holds block 15 of the first multiblock, where the CRC result is
-  // reported. The capture must close with a link error, first with all lanes aligned for a while,
-  // then with lane 1 aligned on the block 31 just before the release, which gives it no CRC result
-  // for that multiblock.
-  task automatic test_crc_partial();
-    longint multiblock;
-    realtime rise;
-    logic [31:0] peak;
-    logic [31:0] value;
-    int cycles;
-    bit seen;
-    load_case("lane_faults");
-    power_up();
-    configure();
-    apb_write(REG_BULK_DELAY, 32'd8);
-    wait_aligned();
-    clear_errors();
-    for (int round = 0; round < 2; round++) begin
-      multiblock = lane_grid[1] / 32 + 8;
-      begin_iteration(0);
-      release_cycle = MULTIBLOCK_CYCLES * multiblock + longint'(params[8]);
-      source2.crc_fault_multiblock = multiblock - 1;
-
-      // Hold lane 1 in reset so that it first aligns on block 31 of the multiblock before
-      if (round == 1) begin
-        rise = origin + (32.0 * multiblock - 69.5 + lane_phase[1]) * lane_period[1];
-        #(rise - 100.0 * lane_period[1] - $realtime);
-        lane_rst_n[1] = 1'b0;
-        #(rise - $realtime);
-        lane_rst_n[1] = 1'b1;
-      end
-      wait_release();
-      wait_core_cycles(16);
-      apb_read(REG_STATUS, value);
-      expect_equal($sformatf("STATUS.RUNNING after the release of round %0d", round), value[STATUS_RUNNING], 1);
-      wait_irq(20, seen);
-      if (!seen) begin
-        fail($sformatf("round %0d: the iteration did not end", round));
-        continue;
-      end
-      end_iteration(1'b1, peak, cycles);
-      if (got_addr.size() != 0)
-        fail($sformatf("round %0d: %0d coefficients sent after a CRC error in the window", round, got_addr.size()));
-      expect_lane_err(16'h1 << (4 * 2 + LANE_ERR_CRC), $sformatf("CRC error on lane 2 in round %0d", round));
-      clear_errors();
-      $display("%s: round %0d checked", test_name, round);
-    end
-  endtask
-
   // Read in the first pclk cycle after a reset, where a core register may still fail
   task automatic access_after_reset(logic [11:0] address, logic [31:0] wanted, bit may_fail, string what,
                                     int max_waits = 200);
@@ -2940,6 +2906,368 @@
     $display("%s: path 0 stores kept through a path 1 basis pass, PEAK 0x%04h", test_name, first);
   endtask
 
+  // CRC results of a capture. The rounds follow the link_hold run on its case, whose second
+  // iteration models a clean capture of path 0 from the initial set, released in multiblock 6.
+  localparam logic [63:0] UC_LINK_WAIT = 64'h8000_0000_0000_0000;
+  localparam logic [63:0] UC_SEND = 64'h9000_0000_0000_0000;
+  localparam int CRC_ITERATION = 1;
+
+  string crc_round;
+  int    crc_path;
+
+  task automatic set_crc_fault(int lane, longint multiblock);
+    case (lane)
+      0: source0.crc_fault_multiblock = multiblock;
+      1: source1.crc_fault_multiblock = multiblock;
+      2: source2.crc_fault_multiblock = multiblock;
+      default: source3.crc_fault_multiblock = multiblock;
+    endcase
+  endtask
+
+  task automatic set_slip(int lane, longint word, int blocks);
+    case (lane)
+      0: begin
+        source0.slip_word = word;
+        source0.slip_blocks = blocks;
+      end
+      1: begin
+        source1.slip_word = word;
+        source1.slip_blocks = blocks;
+      end
+      2: begin
+        source2.slip_word = word;
+        source2.slip_blocks = blocks;
+      end
+      default: begin
+        source3.slip_word = word;
+        source3.slip_blocks = blocks;
+      end
+    endcase
+  endtask
+
+  // Wait until the lane has sampled the given word at its pins
+  task automatic wait_lane_word(int lane, longint word);
+    while (word_index[lane] <= word)
+      @(posedge lane_clk[lane]);
+  endtask
+
+  // Hold a lane in reset so that it first aligns on block 31 of the multiblock before the given one
+  task automatic align_lane_late(int lane, longint multiblock);
+    realtime rise;
+    rise = origin + (32.0 * multiblock - 69.5 + lane_phase[lane]) * lane_period[lane];
+    if (rise - 100.0 * lane_period[lane] < $realtime)
+      fail($sformatf("%s: the start came too late for the reset of lane %0d", crc_round, lane));
+    #(rise - 100.0 * lane_period[lane] - $realtime);
+    lane_rst_n[lane] = 1'b0;
+    #(rise - $realtime);
+    lane_rst_n[lane] = 1'b1;
+  endtask
+
+  function automatic longint released_multiblock();
+    return release_cycle / MULTIBLOCK_CYCLES;
+  endfunction
+
+  // Load the program that captures, waits for the link status and sends
+  task automatic load_link_program();
+    logic [63:0] words [4];
+    words = '{UC_CAPTURE, UC_LINK_WAIT, UC_SEND, UC_END};
+    apb_write(REG_UC_ADDR, 32'h0);
+    foreach (words[index]) begin
+      apb_write(REG_UC_DATA_LO, words[index][31:0]);
+      apb_write(REG_UC_DATA_HI, words[index][63:32]);
+    end
+  endtask
+
+  // Load the round's program and bulk delay, put back the initial set and clear the sticky bits
+  task automatic prepare_crc_round(string name, bit full_program, int bulk_delay);
+    crc_round = name;
+    for (int lane = 0; lane < 4; lane++)
+      set_crc_fault(lane, NO_FAULT);
+    if (full_program)
+      load_ucode();
+    else
+      load_link_program();
+    apb_write(REG_BULK_DELAY, 32'(bulk_delay));
+    for (int term = 0; term < 16; term++)
+      write_coefficient(16 * crc_path + term, present_init[16 * crc_path + term]);
+    clear_errors();
+    $display("%s: round %s, %s program, C + B = %0d", test_name, name, full_program ? "full" : "link",
+             params[1] + bulk_delay);
+  endtask
+
+  // Start the round's iteration, released in the given multiblock or else in the modelled one. The
+  // margin keeps the multiblock before the release ahead of the transmitters.
+  task automatic start_crc_round(longint multiblock = -1);
+    begin_iteration(crc_path);
+    if (multiblock < 0)
+      schedule_release(iteration_multiblock(CRC_ITERATION), 2 * MULTIBLOCK_CYCLES);
+    else
+      release_cycle = MULTIBLOCK_CYCLES * multiblock + longint'(params[8]);
+    $display("%s: %s released at core cycle %0d, multiblock %0d", test_name, crc_round, release_cycle,
+             released_multiblock());
+  endtask
+
+  // Judge the end of a round. A clean one sends 16 coefficients in term order and commits them, the
+  // model's where modelled is set. One with a link error sends nothing and keeps the initial set.
+  task automatic end_crc_round(bit link_error, logic [15:0] lane_errors, bit lane_fault, bit modelled = 1'b0);
+    logic [31:0] value;
+    logic [31:0] lane_err;
+    logic [31:0] status;
+    logic [31:0] peak;
+    logic [35:0] coefficient;
+    int cycles;
+    int first;
+    bit seen;
+    wait_irq(80, seen);
+    if (!seen) begin
+      fail($sformatf("%s: the iteration did not end", crc_round));
+      return;
+    end
+    end_iteration(link_error, peak, cycles);
+    apb_read(REG_IRQ_STATUS, value);
+    expect_equal($sformatf("%s: IRQ_STATUS.LANE_FAULT", crc_round), value[IRQ_LANE_FAULT], lane_fault);
+    apb_read(REG_LANE_ERR, lane_err);
+    if (lane_err !== {16'h0, lane_errors})
+      fail($sformatf("%s: LANE_ERR is 0x%04h, expected 0x%04h", crc_round, lane_err, lane_errors));
+
+    // Check the coefficient port and the present set
+    if (link_error) begin
+      if (got_addr.size() != 0)
+        fail($sformatf("%s: %0d coefficients sent after a link error", crc_round, got_addr.size()));
+      for (int term = 0; term < 16; term++) begin
+        read_coefficient(16 * crc_path + term, coefficient);
+        expect_equal($sformatf("%s: present coefficient %0d", crc_round, term), coefficient,
+                     present_init[16 * crc_path + term]);
+      end
+    end else begin
+      if (got_addr.size() != 16)
+        fail($sformatf("%s: %0d coefficients sent from a clean capture", crc_round, got_addr.size()));
+      if (modelled && release_multiblock() != iteration_multiblock(CRC_ITERATION))
+        fail($sformatf("%s: released in multiblock %0d, which the case does not model", crc_round,
+                       release_multiblock()));
+      first = 256 * CRC_ITERATION + 16 * iteration_multiblock(CRC_ITERATION);
+      if (modelled)
+        expect_equal($sformatf("%s: PEAK", crc_round), peak[12:0],
+                     expect_peak[16 * CRC_ITERATION + iteration_multiblock(CRC_ITERATION)]);
+      for (int term = 0; term < 16 && term < got_addr.size(); term++) begin
+        expect_equal($sformatf("%s: coef_addr of term %0d", crc_round, term), got_addr[term], 16 * crc_path + term);
+        if (modelled)
+          expect_equal($sformatf("%s: coefficient %0d", crc_round, term), got_data[term], expect_coef[first + term]);
+        read_coefficient(16 * crc_path + term, coefficient);
+        expect_equal($sformatf("%s: present coefficient %0d", crc_round, term), coefficient, got_data[term]);
+      end
+    end
+    apb_read(REG_STATUS, status);
+    $display("%s: round %s ended after %0d cycles, STATUS.LINK_ERROR %0d, LANE_ERR 0x%04h, %0d coefficients, %0d errors so far",
+             test_name, crc_round, cycles, status[STATUS_LINK_ERROR], lane_err, got_addr.size(), errors);
+  endtask
+
+  // Check that a core reset stopped the round's iteration: registers at their reset values, nothing
+  // sent, and no end or link error by the time the capture would have closed. Then program the
+  // registers and the initial set again.
+  task automatic check_core_reset_round();
+    wait_pclks(5);
+    expect_core_reset_values(crc_round);
+    while (core_cycle < release_cycle + 1000)
+      @(posedge core_clk);
+    apb_expect(REG_IRQ_STATUS, 32'h0);
+    apb_expect(REG_STATUS, 32'h0, 32'h7);
+    if (got_addr.size() != 0)
+      fail($sformatf("%s: %0d coefficients sent across a core reset", crc_round, got_addr.size()));
+    last_link_error = 1'b0;
+    configure_registers();
+    $display("%s: round %s stopped by the core reset, %0d errors so far", test_name, crc_round, errors);
+  endtask
+
+  task automatic check_crc_rounds();
+    longint multiblock;
+    longint capture_release;
+    longint report_cycle;
+    realtime rise [4];
+    crc_path = iteration_path(CRC_ITERATION);
+
+    // Report lane 2's error for the multiblock before the release in the window's first block 15,
+    // first with every lane holding a result, then with lane 1 aligned on that multiblock's block 31
+    for (int round = 0; round < 2; round++) begin
+      prepare_crc_round(round == 0 ? "crc_window_start" : "crc_partial", 1'b0, 8);
+      multiblock = lane_grid[1] / 32 + 10;
+      start_crc_round(multiblock);
+      set_crc_fault(2, multiblock - 1);
+      if (round == 1)
+        align_lane_late(1, multiblock);
+      wait_release();
+      wait_core_cycles(16);
+      apb_expect(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING);
+      end_crc_round(1'b1, 16'h1 << (4 * 2 + LANE_ERR_CRC), 1'b1);
+    end
+
+    // Fail lane 0's result for the window's last multiblock, which comes in the word that also
+    // carries the complete results of the clean close
+    prepare_crc_round("crc_last_multiblock", 1'b0, params[2]);
+    start_crc_round();
+    set_crc_fault(0, run_multiblock(last_sample()));
+    end_crc_round(1'b1, 16'h1 << (4 * 0 + LANE_ERR_CRC), 1'b1);
+
+    // Report lane 3's error after the arm and before the release. A release five multiblocks
+    // earlier starts the deskew, which then delivers the capture's window as a fresh release would.
+    prepare_crc_round("crc_before_release", 1'b1, params[2]);
+    schedule_release(iteration_multiblock(CRC_ITERATION), 6 * MULTIBLOCK_CYCLES);
+    capture_release = release_cycle;
+    release_cycle = capture_release - 5 * MULTIBLOCK_CYCLES;
+    set_crc_fault(3, capture_release / MULTIBLOCK_CYCLES - 2);
+    wait_release();
+    wait_core_cycles(16);
+    apb_expect(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING);
+    begin_iteration(crc_path);
+    release_cycle = capture_release;
+    report_cycle = capture_release + 62 - MULTIBLOCK_CYCLES;
+    $display("%s: %s armed by core cycle %0d, error reported at %0d, released at %0d", test_name, crc_round,
+             core_cycle, report_cycle, release_cycle);
+    if (core_cycle + 16 > report_cycle)
+      fail($sformatf("%s: the start came too late for the error's report", crc_round));
+    end_crc_round(1'b0, 16'h1 << (4 * 3 + LANE_ERR_CRC), 1'b1, 1'b1);
+
+    // Report lane 3's error for the multiblock before the release at cycle 62, before the window
+    prepare_crc_round("crc_before_window", 1'b1, params[2]);
+    start_crc_round();
+    set_crc_fault(3, released_multiblock() - 1);
+    end_crc_round(1'b0, 16'h1 << (4 * 3 + LANE_ERR_CRC), 1'b1, 1'b1);
+
+    // Report lane 1's error in the block 15 after the one that closed the status
+    prepare_crc_round("crc_after_close", 1'b1, params[2]);
+    start_crc_round();
+    set_crc_fault(1, run_multiblock(last_sample()) + 1);
+    end_crc_round(1'b0, 16'h1 << (4 * 1 + LANE_ERR_CRC), 1'b1, 1'b1);
+
+    // Fail lanes 0 and 3 in one word cycle, then lanes 1 and 2 in two
+    prepare_crc_round("crc_lanes_one_word", 1'b0, params[2]);
+    start_crc_round();
+    set_crc_fault(0, released_multiblock() + 2);
+    set_crc_fault(3, released_multiblock() + 2);
+    end_crc_round(1'b1, 16'h1 << (4 * 0 + LANE_ERR_CRC) | 16'h1 << (4 * 3 + LANE_ERR_CRC), 1'b1);
+    prepare_crc_round("crc_lanes_two_words", 1'b0, params[2]);
+    start_crc_round();
+    set_crc_fault(1, released_multiblock() + 1);
+    set_crc_fault(2, released_multiblock() + 2);
+    end_crc_round(1'b1, 16'h1 << (4 * 1 + LANE_ERR_CRC) | 16'h1 << (4 * 2 + LANE_ERR_CRC), 1'b1);
+
+    // Align lane 1 late again, with no error. The window's first block-15 word then holds results
+    // that all pass but are not complete, and lane 1's reset after the arm gives a lane fault that
+    // must not count.
+    prepare_crc_round("crc_partial_clean", 1'b0, 8);
+    multiblock = lane_grid[1] / 32 + 10;
+    start_crc_round(multiblock);
+    align_lane_late(1, multiblock);
+    wait_release();
+    wait_core_cycles(16);
+    apb_expect(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING);
+    end_crc_round(1'b0, 16'h0, 1'b1);
+
+    // Align every lane on block 31 of the multiblock before the release, so that the window's first
+    // block-15 word carries no result at all. The lanes go into reset before the start, so that the
+    // lane fault of the running deskew comes before IRQ_STATUS is cleared.
+    prepare_crc_round("crc_no_result", 1'b0, 8);
+    multiblock = lane_grid[0] / 32 + 12;
+    for (int lane = 0; lane < 4; lane++)
+      rise[lane] = origin + (32.0 * multiblock - 69.5 + lane_phase[lane]) * lane_period[lane];
+    if (rise[0] - 200.0 * lane_period[0] < $realtime)
+      fail($sformatf("%s: the round came too late for the lane resets", crc_round));
+    #(rise[0] - 200.0 * lane_period[0] - $realtime);
+    lane_rst_n = 4'b0000;
+    wait_core_cycles(16);
+    clear_errors();
+    start_crc_round(multiblock);
+    fork
+      #(rise[0] - $realtime) lane_rst_n[0] = 1'b1;
+      #(rise[1] - $realtime) lane_rst_n[1] = 1'b1;
+      #(rise[2] - $realtime) lane_rst_n[2] = 1'b1;
+      #(rise[3] - $realtime) lane_rst_n[3] = 1'b1;
+    join
+    wait_release();
+    wait_core_cycles(16);
+    apb_expect(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING);
+    end_crc_round(1'b0, 16'h0, 1'b0);
+
+    // Lose alignment on lane 0 and lock on lane 3 inside the window
+    prepare_crc_round("misalign_in_window", 1'b0, params[2]);
+    start_crc_round();
+    set_slip(0, 32 * (released_multiblock() + 2) + 20, 5);
+    end_crc_round(1'b1, 16'h1 << (4 * 0 + LANE_ERR_MISALIGN), 1'b1);
+    apb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_RUNNING);
+    restore_lane(0);
+    wait_aligned();
+    prepare_crc_round("lock_in_window", 1'b0, params[2]);
+    start_crc_round();
+    source3.header_fault_first = 32 * (released_multiblock() + 1) + 4;
+    source3.header_fault_last = 32 * (released_multiblock() + 1) + 35;
+    end_crc_round(1'b1, 16'h1 << (4 * 3 + LANE_ERR_LOCK), 1'b1);
+    apb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_RUNNING);
+    source3.header_fault_first = NO_FAULT;
+    source3.header_fault_last = NO_FAULT;
+    wait_aligned();
+
+    // Reset lane 2 after it found a CRC error and before the deskew reads its block-15 word: one
+    // lane cycle after the word, so that the reset reaches the deskew first, and five, so that the
+    // read comes first. The event reaches the core before the reset in both. The reset falls a
+    // quarter lane cycle after the edge, never in its time step.
+    for (int round = 0; round < 2; round++) begin
+      prepare_crc_round(round == 0 ? "lane_reset_fault_first" : "lane_reset_crc_first", 1'b0, params[2]);
+      start_crc_round();
+      multiblock = released_multiblock() + 1;
+      set_crc_fault(2, multiblock);
+      wait_lane_word(2, 32 * (multiblock + 1) + 15 + (round == 0 ? 1 : 5));
+      #(0.25 * lane_period[2]);
+      reset_lane(2);
+      end_crc_round(1'b1, 16'h1 << (4 * 2 + LANE_ERR_CRC), 1'b1);
+      wait_aligned();
+    end
+
+    // Close with lane 1's error, then misalign lane 2 and reset lane 3 before the iteration ends
+    prepare_crc_round("faults_after_close", 1'b1, params[2]);
+    start_crc_round();
+    set_crc_fault(1, released_multiblock() + 1);
+    set_slip(2, 32 * (released_multiblock() + 2) + 20, 5);
+    wait_lane_word(3, 32 * (released_multiblock() + 4));
+    reset_lane(3);
+    end_crc_round(1'b1, 16'h1 << (4 * 1 + LANE_ERR_CRC) | 16'h1 << (4 * 2 + LANE_ERR_MISALIGN), 1'b1);
+    restore_lane(2);
+    wait_aligned();
+
+    // Misalign lane 2 and reset lane 3 after a clean close and before the iteration ends, which
+    // must leave the capture clean
+    prepare_crc_round("faults_after_clean_close", 1'b1, params[2]);
+    start_crc_round();
+    set_slip(2, 32 * (run_multiblock(last_sample()) + 1) + 20, 5);
+    wait_lane_word(3, 32 * (run_multiblock(last_sample()) + 2) + 8);
+    reset_lane(3);
+    end_crc_round(1'b0, 16'h1 << (4 * 2 + LANE_ERR_MISALIGN), 1'b1, 1'b1);
+    restore_lane(2);
+    wait_aligned();
+
+    // Reset the core between lane 1's CRC check and the deskew's read of that word, then after
+    // lane 0's error has closed the status
+    prepare_crc_round("core_reset_before_read", 1'b0, params[2]);
+    start_crc_round();
+    multiblock = released_multiblock() + 1;
+    set_crc_fault(1, multiblock);
+    wait_lane_word(1, 32 * (multiblock + 1) + 16);
+    reset_core();
+    check_core_reset_round();
+    prepare_crc_round("core_reset_after_error", 1'b0, params[2]);
+    start_crc_round();
+    set_crc_fault(0, released_multiblock() + 1);
+    while (core_cycle < release_cycle + 400)
+      @(posedge core_clk);
+    reset_core();
+    check_core_reset_round();
+
+    // Start again after the core reset, which must capture on a new release
+    prepare_crc_round("start_after_core_reset", 1'b1, params[2]);
+    start_crc_round();
+    end_crc_round(1'b0, 16'h0, 1'b0, 1'b1);
+    $display("%s: CRC rounds checked", test_name);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2965,7 +3293,13 @@
       "reset": test_reset();
       "apb_replay": test_apb_replay();
       "fill_check": test_fill_check();
-      "crc_partial": test_crc_partial();
+      "crc_partial": begin
+        load_case("link_hold");
+        power_up();
+        configure();
+        wait_aligned();
+        check_crc_rounds();
+      end
       "reset_ports": begin
         load_case("reset");
         power_up(CORE_RESET_NS, APB_RESET_NS, LANE_RESET_CYCLES);
@@ -2985,6 +3319,10 @@
     // Give the APB reset sweeps their 246 resets, and 817 more with a master that holds
     if ($test$plusargs("test=apb_replay") && !$test$plusargs("watchdog_us="))
       limit_us = 800.0;
+
+    // Give link_hold's CRC rounds their nineteen captures
+    if (($test$plusargs("crc_rounds") || $test$plusargs("test=crc_partial")) && !$test$plusargs("watchdog_us="))
+      limit_us = 600.0;
     #(limit_us * 1000.0);
     fail($sformatf("watchdog after %0.1f us", limit_us));
     finish_bench();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -7,7 +7,7 @@
 +test=backpressure
 +test=lag
 +test=overflow
-+test=link_hold
++test=link_hold +crc_rounds
 +test=late_fault
 +test=apb_replay +master_holds
 +test=fill_check
@@ -15,6 +15,12 @@
 # apb_replay sweeps an APB reset over a transfer of a master reset with the bus and, with +master_holds,
 # then over one of a master that holds it through the reset. The two share a run because the bench
 # takes twelve runs at most.
+#
+# link_hold, with +crc_rounds, goes on through nineteen captures on the CRC results of a capture:
+# errors before the window, at its start, in its last multiblock and after the close, on one lane
+# while another has no result (crc_partial), on several lanes, with partial or no results, and lane
+# faults, lane resets and core resets around an error or after a clean close. They share the run
+# for the same reason, and +test=crc_partial runs them alone.
 
 # Mutants left alive by the sign-off draw, and why no port test reaches them
 # 1: a_group_hot[1] never set in MAC lane 3. The sequencer sets a_step with a_sel[3] high on lane 3
@@ -39,13 +45,3 @@
 #     toggle arrives within 34 ns of core_rst_n falling, while the synchronized core reset lasts
 #     at least 45 ns, and both versions absorb it there. The apb_replay sweeps and the resets in
 #     each cycle of an APB transfer in the reset run pass with the mutant.
-#
-# Left alive by the draw with --seed 5
-# 19: 'crc_done == 4'hF' stuck at 1 in obs_crc_err of the deskew, so the crc_err tag of one lane is
-#     passed on in a block-15 word in which another lane carries no CRC result. A lane has none only
-#     in the first multiblock after it aligned, and the capture sees it only when the observation
-#     window holds that block 15 (C + B below 62). The interface then requires a link error, which
-#     the mutant gives and the design does not: +test=crc_partial fails on the design in its
-#     second round, with lane 2's CRC bit set in LANE_ERR, the capture closed clean and 16
-#     coefficients sent. The run is kept out of the list above, where it would fail the bench and
-#     every mutant draw, and stands in signoff/pending.
