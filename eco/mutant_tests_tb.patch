--- a/tb/fecht_dpd_tb.sv
+++ b/tb/fecht_dpd_tb.sv
@@ -408,9 +408,13 @@
       (coef_valid === 1'b1 && $stable(coef_addr) && $stable(coef_data)))
     else fail("coefficient changed while not taken");
 
+  // Candidates that no solve pass has written since power-up are undefined
+  bit candidates_written = 1'b1;
+
   coef_known: assert property (@(posedge core_clk)
     disable iff (!checks_on || !core_rst_n)
-    !$isunknown(coef_valid) && (coef_valid !== 1'b1 || !$isunknown({coef_addr, coef_data})))
+    !$isunknown(coef_valid) && (coef_valid !== 1'b1 ||
+      !$isunknown(coef_addr) && (!candidates_written || !$isunknown(coef_data))))
     else fail("coefficient port unknown");
 
   apb_answer_known: assert property (@(posedge pclk)
@@ -1286,6 +1290,8 @@
     apb_expect(REG_CAP_START, params[1]);
     apb_expect(REG_BULK_DELAY, params[2]);
     apb_expect(REG_DAMPING, params[3]);
+    for (int tap = 0; tap < 4; tap++)
+      apb_expect(REG_FIR_H0 + 12'(4 * tap), params[4 + tap]);
     apb_expect(REG_UC_ADDR, 32'd3);
     $display("%s: refusals while busy checked", test_name);
 
@@ -1369,9 +1375,81 @@
     $display("%s: core reset in the send checked", test_name);
   endtask
 
+  // Settings and model results of the model rounds of the lag run. Made by
+  // tb/model_rounds.py from the reference model; do not edit.
+  localparam int ROUND_STREAM [4] = '{0, 0, 2, 0};
+  localparam int ROUND_PATH [4] = '{0, 1, 0, 0};
+  localparam int ROUND_MULTIBLOCK [4] = '{5, 9, 7, 12};
+  localparam int ROUND_FIRST_WORD [4] = '{8, 8, 8, 0};
+  localparam logic [15:0] ROUND_TAPS [4][4] = '{
+    '{16'h0148, 16'h0a3d, 16'hfae1, 16'h399a},
+    '{16'h0148, 16'hfae1, 16'h0a3d, 16'h399a},
+    '{16'h0148, 16'hfae1, 16'h0a3d, 16'h399a},
+    '{16'h0148, 16'hfae1, 16'h0a3d, 16'h399a}
+  };
+  localparam logic [35:0] ROUND_PRESENT [4][16] = '{
+    '{36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000},
+    '{36'h1cccc0000, 36'h019980000, 36'h000000000, 36'h000000000, 36'hff3340148, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h445c3fc7c, 36'h000000000, 36'h000000000},
+    '{36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000},
+    '{36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000, 36'h000000000}
+  };
+  localparam logic [12:0] ROUND_PEAK [4] = '{13'h0e49, 13'h0eb6, 13'h1e69, 13'h0f32};
+  localparam logic [35:0] ROUND_COEF [4][16] = '{
+    '{36'h20727fd0b, 36'h028e8007d, 36'hf902bff2f, 36'h021a00092, 36'h0173bffda, 36'hfed380348, 36'hff4f400fa, 36'h006cbff3c, 36'hff3a3ff09, 36'h00a57fda4, 36'hfffcbfc5b, 36'h010000289, 36'hff42801d5, 36'hffbe400a1, 36'hfff500220, 36'hff60bfdca},
+    '{36'h1db70024d, 36'h032fbfc20, 36'h00cabfcdb, 36'hfef0003d0, 36'h01f23fffc, 36'hf8d5ff9f3, 36'hff63bfda1, 36'h00e4c0063, 36'hfd57c019a, 36'hebb97fd4b, 36'hf97540108, 36'h024680001, 36'hfd00007f6, 36'h2be04016a, 36'hf8b0005c4, 36'h04e1c01ac},
+    '{36'h1b5dffd8c, 36'h05c87ffe3, 36'hfd69ffff4, 36'h0003fffc7, 36'h00d14025f, 36'hff1540069, 36'hffadbfe38, 36'h0066401cf, 36'hffc9bff75, 36'h004080045, 36'hff4740134, 36'h00238027b, 36'h00074017f, 36'h006f3fdc2, 36'h00473fef5, 36'hff73bfe33},
+    '{36'h14133fe36, 36'h0a2c3ff79, 36'h021100037, 36'hfdfbbff4a, 36'h017000129, 36'hffa880058, 36'hffcabfffd, 36'hffbb000ae, 36'hff8e7ff65, 36'hff62ffe97, 36'h005540042, 36'h0008c0042, 36'hff74c00c2, 36'hffae00084, 36'h00310004f, 36'h001d3ff10}
+  };
+
+  // Run a model round under its own stream, taps, present set and first word, and compare PEAK and
+  // the 16 coefficients with the model
+  task automatic run_model_round(int round);
+    string folder;
+    logic [63:0] instruction;
+    int path;
+    int cycles;
+    bit seen;
+    logic [31:0] peak;
+    path = ROUND_PATH[round];
+
+    // Send the round's stream
+    folder = $sformatf("tests/cases/stream%0d/", ROUND_STREAM[round]);
+    $readmemh({folder, "obs.hex"}, obs_mem);
+    $readmemh({folder, "ref.hex"}, ref_mem);
+
+    // Give the residual and Gram passes the round's first word
+    apb_write(REG_UC_ADDR, 32'h0);
+    for (int word = 0; word < ucode_words; word++) begin
+      instruction = ucode[word];
+      if (instruction[63:60] == 4'd5 || instruction[63:60] == 4'd6)
+        instruction[23:16] = 8'(ROUND_FIRST_WORD[round]);
+      apb_write(REG_UC_DATA_LO, instruction[31:0]);
+      apb_write(REG_UC_DATA_HI, instruction[63:32]);
+    end
+
+    // Load the taps and the present set, then run the iteration
+    for (int tap = 0; tap < 4; tap++)
+      apb_write(REG_FIR_H0 + 12'(4 * tap), 32'(ROUND_TAPS[round][tap]));
+    for (int term = 0; term < 16; term++)
+      write_coefficient(16 * path + term, ROUND_PRESENT[round][term]);
+    start_iteration(path, ROUND_MULTIBLOCK[round], seen);
+    if (!seen)
+      return;
+    end_iteration(1'b0, peak, cycles);
+    expect_equal($sformatf("round %0d PEAK", round), peak[12:0], ROUND_PEAK[round]);
+    if (got_addr.size() != 16)
+      fail($sformatf("round %0d sent %0d coefficients", round, got_addr.size()));
+    for (int term = 0; term < 16 && term < got_addr.size(); term++) begin
+      expect_equal($sformatf("round %0d coef_addr of term %0d", round, term), got_addr[term], 16 * path + term);
+      expect_equal($sformatf("round %0d coefficient %0d", round, term), got_data[term], ROUND_COEF[round][term]);
+    end
+    $display("%s: model round %0d on path %0d ended after %0d cycles, PEAK 0x%04h, %0d errors so far",
+             test_name, round, path, cycles, peak[12:0], errors);
+  endtask
+
   // Put the peak at both ends of the lag range, with a loop delay of its own for each stream. The
   // lag_high case has FIR taps of its own. Then run the real-valued stream, whose coefficients
-  // have no Q part.
+  // have no Q part, and the four model rounds.
   task automatic test_lag();
     int cycles;
     load_case("lag_low");
@@ -1394,6 +1472,13 @@
     for (int term = 0; term < 16; term++)
       write_coefficient(term, '0);
     run_iteration(0, cycles);
+
+    // Run tap 1 with data-dependent carries in column 11, a residual shifted by two, a PEAK fit
+    // near a rounding step and the sums from word 0
+    load_case("workload");
+    configure_registers();
+    for (int round = 0; round < 4; round++)
+      run_model_round(round);
   endtask
 
   // Check that a path 1 pass leaves the path 0 stores alone, then speed lane 2 up by 3,000 ppm after
@@ -1528,6 +1613,7 @@
     logic [31:0] value;
     logic [31:0] peak;
     longint multiblock;
+    longint fault_first;
     bit seen;
     int cycles;
     load_case("lane_faults");
@@ -1564,6 +1650,46 @@
     expect_lane_err(16'h0, "after lane 1 locked again");
     $display("%s: lock loss checked", test_name);
 
+    // Send fifteen invalid headers in a row on lane 0. No window can hold sixteen of them, so the
+    // lane must keep lock.
+    source0.header_fault_first = word_index[0] + 4;
+    source0.header_fault_last = word_index[0] + 18;
+    wait_core_cycles(4 * 48);
+    source0.header_fault_first = NO_FAULT;
+    source0.header_fault_last = NO_FAULT;
+    expect_lane_err(16'h0, "fifteen invalid headers on lane 0");
+    apb_expect(REG_STATUS, 32'hF0, 32'hF0);
+    apb_read(REG_IRQ_STATUS, value);
+    expect_equal("IRQ_STATUS.LANE_FAULT after fifteen invalid headers", value[IRQ_LANE_FAULT], 0);
+    $display("%s: lock kept through fifteen invalid headers", test_name);
+
+    // Lose lock on lane 0, then again with the invalid headers starting on the first block of a
+    // window. The lane locks at the 64th valid header after the last invalid one, and its first
+    // window starts with the next block.
+    fault_first = word_index[0] + 4;
+    source0.header_fault_first = fault_first;
+    source0.header_fault_last = fault_first + 31;
+    wait_core_cycles(4 * 48);
+    expect_lane_err(16'h1 << (4 * 0 + LANE_ERR_LOCK), "lock loss on lane 0");
+    expect_lane_fault("lock loss on lane 0");
+    source0.header_fault_first = NO_FAULT;
+    source0.header_fault_last = NO_FAULT;
+    wait_aligned();
+    clear_errors();
+    fault_first = fault_first + 31 + 65;
+    while (fault_first < word_index[0] + 4)
+      fault_first += 64;
+    source0.header_fault_first = fault_first;
+    source0.header_fault_last = fault_first + 31;
+    while (word_index[0] < fault_first + 48)
+      @(posedge lane_clk[0]);
+    expect_lane_err(16'h1 << (4 * 0 + LANE_ERR_LOCK), "lock loss on lane 0 from a window's first block");
+    source0.header_fault_first = NO_FAULT;
+    source0.header_fault_last = NO_FAULT;
+    wait_aligned();
+    clear_errors();
+    $display("%s: lock loss on lane 0 checked", test_name);
+
     // Send a wrong CRC on lane 3 outside any capture
     start_deskew();
     source3.crc_fault_multiblock = (word_index[3] >>> 5) + 1;
@@ -1617,6 +1743,32 @@
       fail($sformatf("%0d coefficients sent after a gap in ref_valid", got_addr.size()));
     $display("%s: gap in ref_valid checked", test_name);
 
+    // Drop ref_valid for three cycles before the reference window and for three after it. No
+    // window cycle is hit, so the capture must close clean and send. The program has no solve
+    // pass and no earlier iteration of this run wrote the candidates, so only their count is
+    // judged.
+    candidates_written = 1'b0;
+    begin_iteration(0);
+    schedule_release(-1);
+    while (core_cycle < release_cycle + 4)
+      @(posedge core_clk);
+    ref_on = 1'b0;
+    wait_core_cycles(3);
+    ref_on = 1'b1;
+    while (core_cycle < release_cycle + longint'(params[1]) + 520)
+      @(posedge core_clk);
+    ref_on = 1'b0;
+    wait_core_cycles(3);
+    ref_on = 1'b1;
+    wait_irq(20, seen);
+    if (!seen)
+      fail("the iteration with gaps in ref_valid outside the window did not end");
+    end_iteration(1'b0, peak, cycles);
+    if (got_addr.size() != 16)
+      fail($sformatf("%0d coefficients sent after gaps in ref_valid outside the window", got_addr.size()));
+    candidates_written = 1'b1;
+    $display("%s: gaps in ref_valid outside the window checked", test_name);
+
     // Release while lane 2 is held in reset, which the capture takes and the deskew ignores
     lane_rst_n[2] = 1'b0;
     begin_iteration(0);
--- a/tb/model_rounds.py
+++ b/tb/model_rounds.py
@@ -0,0 +1,65 @@
+#!/usr/bin/env python3
+# Model results of the extra lag rounds
+
+import os
+import sys
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
+
+import engine  # noqa: E402
+import gen_vectors  # noqa: E402
+
+# Tap 1 takes the workload's h2. Its Booth digit 3 is +1 and digit 4 is -2, so the carry of the
+# first compressor group in column 11 depends on the data.
+SWAPPED_TAPS = [328, 2621, -1311, 14746]
+
+# Only the in-phase part of term 13 leaves 17 bits, so the residual takes the coefficients
+# shifted by two on the strength of that part alone
+WIDE_SET = gen_vectors.initial_set(0)[:13] + [(70000, -900)] + gen_vectors.initial_set(0)[14:]
+
+# Stream, path, release multiblock, taps, present set and first word of the residual and Gram
+# passes of each round. The PEAK fit of round 2 moves by one step if bit 8 of the magnitude after
+# the peak is lost. Round 3 starts at word 0 with a delay whose first reference pair is odd, so the
+# first samples of every stream and the first word of every interpolator run enter the sums.
+ROUNDS = [
+    (0, 0, 5, SWAPPED_TAPS, [(0, 0)] * engine.TERMS, 8),
+    (0, 1, 9, gen_vectors.FIR_TAPS, WIDE_SET, 8),
+    (2, 0, 7, gen_vectors.FIR_TAPS, [(0, 0)] * engine.TERMS, 8),
+    (0, 0, 12, gen_vectors.FIR_TAPS, [(0, 0)] * engine.TERMS, 0),
+]
+
+
+def table(name, rows, width, digits):
+    inner = [", ".join(f"{width}'h{value:0{digits}x}" for value in row) for row in rows]
+    body = ",\n    ".join("'{" + line + "}" for line in inner)
+    return f"  localparam logic [{width - 1}:0] {name} [{len(rows)}][{len(rows[0])}] = '{{\n    {body}\n  }};"
+
+
+def main():
+    streams = {}
+    peaks = []
+    coefficients = []
+    for number, path, multiblock, taps, present, first_word in ROUNDS:
+        if number not in streams:
+            streams[number] = gen_vectors.Stream(number, **gen_vectors.STREAMS[number])
+        ref, obs = streams[number].window(path, multiblock, gen_vectors.CAP_START)
+        engine.SUM_FIRST = 2 * first_word
+        result = engine.iterate(obs, ref, present, gen_vectors.DAMPING, taps)
+        peaks.append(gen_vectors.peak_word(result))
+        coefficients.append([engine.coefficient_word(w) for w in result["w_candidate"]])
+        print(f"round {len(peaks) - 1}: stream {number}, path {path}, multiblock {multiblock}, delay "
+              f"{result['delay_int']}+{result['delay_frac']}/256, residual shift {result['coef_shift']}",
+              file=sys.stderr)
+
+    # Print the tables for the testbench
+    count = len(ROUNDS)
+    for name, field in (("ROUND_STREAM", 0), ("ROUND_PATH", 1), ("ROUND_MULTIBLOCK", 2), ("ROUND_FIRST_WORD", 5)):
+        print(f"  localparam int {name} [{count}] = '{{" + ", ".join(str(r[field]) for r in ROUNDS) + "};")
+    print(table("ROUND_TAPS", [[t & 0xFFFF for t in r[3]] for r in ROUNDS], 16, 4))
+    print(table("ROUND_PRESENT", [[engine.coefficient_word(w) for w in r[4]] for r in ROUNDS], 36, 9))
+    print(f"  localparam logic [12:0] ROUND_PEAK [{count}] = '{{" + ", ".join(f"13'h{p:04x}" for p in peaks) + "};")
+    print(table("ROUND_COEF", coefficients, 36, 9))
+
+
+if __name__ == "__main__":
+    main()
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -45,3 +45,70 @@
 #     toggle arrives within 34 ns of core_rst_n falling, while the synchronized core reset lasts
 #     at least 45 ns, and both versions absorb it there. The apb_replay sweeps and the resets in
 #     each cycle of an APB transfer in the reset run pass with the mutant.
+#
+# Left alive by the draw with --seed 5 on release 1.1's RTL
+# 19: 'crc_done == 4'hF' stuck at 1 in obs_crc_err of the deskew. The mutant behaved as the
+#     interface requires and the design did not. Release 1.3 fixes the deskew (design review row
+#     29), whose patched RTL no longer holds that expression; the listed run link_hold
+#     +crc_rounds, round crc_partial, fails on release 1.2's RTL.
+#
+# Left alive by the draw with --seed 23
+# 10: read_pending[0] stuck at 1 in the factor store of the solve unit, so rdata[31:0] loads the
+#     macro's output at every edge instead of only after a read. Both versions load the word of a
+#     read at the edge that follows it, so they differ only in a cycle whose request two cycles
+#     earlier was no read. The solve unit takes f_rdata[31:0] only two cycles after a read of the
+#     word it needs: the lane operands of S_ISSUE (read every cycle, and used by the lanes with
+#     ctl_valid, which follows S_ISSUE by two cycles), the copy writes of S_COPY (reads for
+#     kk < col, writes for kk from 2 to col + 1), rho and qexp in S_BASE_WAIT (read in S_BASE, or in
+#     the last S_POST_MUL cycle two cycles before), coef_data in S_SEND_READ (the word is read in all
+#     three cycles of the state) and the commit data (read in every S_COMMIT cycle, taken by
+#     commit_q two cycles later). coef_data then holds through S_SEND_HOLD without a load.
+# 94: the value of issue_obs in the OP_GRAM arm stuck at 1, so the sequencer reads the path's
+#     observation store at address word in every cycle while ir holds a GRAM instruction, not only
+#     in S_ISSUE. The extra reads fall in S_DISPATCH, S_CONFIG, S_SETTLE and the fetch of the next
+#     word. They write nothing, no RESID write is pending then (a RESID pass leaves S_SETTLE only
+#     with resid_pipe empty), a capture or a basis pass owns the store only under other opcodes,
+#     and ir never holds GRAM in S_IDLE. The store wrapper shows a read's word two cycles after
+#     the request and holds it until the next read, and bc_obs loads the word of a GRAM product
+#     issued in cycle t from the read requested in cycle t + 1, in cycle t + 3. Every S_ISSUE
+#     cycle requests a read, so an extra read before the first issue or after the last one is
+#     overwritten before any product takes it, or comes after the last product took its word.
+# 100: 'cfg_lane == 5' stuck at 1 in the configuration write of MAC lane 5, so lane 5 takes every
+#     lane's configuration. Both the sequencer (S_CONFIG, cfg_count 0 to 5) and the solve unit
+#     (S_LANES, lane_count 0 to 5) write the six lanes in order on consecutive cycles and never
+#     stop a sequence early, so the last write of every sequence is lane 5's own. In between, no
+#     product reaches a lane: the sequencer enters S_CONFIG at least six cycles after its last
+#     S_ISSUE, whose product leaves the lanes' operand stage four cycles after the issue, and its
+#     next product reaches them four cycles after S_ISSUE starts. The solve unit writes the lanes
+#     from S_IDLE or after S_POST_WRITE, when its last product has been read out in S_DRAIN, and
+#     issues again only from S_BASE. The stages behind the operand select read no configuration
+#     bit.
+#
+# Left alive by the draw with --seed 41 on release 1.3's RTL
+# 26, 108: the clock enable of the solve unit held high, by commit_q inverted (commit_q is high
+#     only inside S_COMMIT, where state != S_IDLE holds the enable anyway) or by the first four
+#     terms stuck at 1, so u_clock_gate passes every edge. The design already enables every edge
+#     from START to the iteration's end (iter_busy), every edge of a core reset and of a
+#     coefficient access (coef_req, access_q, coef_ack). The extra edges fall only between
+#     iterations with no access, where the state machine stays in S_IDLE, the present set and the
+#     port registers load only on access_q or commit_q, and the store and commit pipelines carry
+#     zeros. The other registers on gclk (magnitude, base, exponent and scale pipelines, res_shift,
+#     resid_sop, the multiplier, the access copies) are loaded again by the pass or access that
+#     reads them before it reads them, and the two store wrappers hold rdata while no read is
+#     pending, so the word that the design loads at its next enabled edge is the one the extra
+#     edge loaded.
+# 92: the OP_GRAM match stuck at 1 in the update of entry_base, so the last S_ISSUE cycle of a
+#     CORR or RESID pass also adds LANES to entry_base. entry_base is read only by GRAM logic:
+#     the store address and drain count of a GRAM job (a RESID drain sets its count to 1 and
+#     stores nothing, a CORR drain takes CORR_BASE) and the compare in S_SETTLE under OP_GRAM.
+#     Every GRAM instruction loads entry_base from its first-entry field in S_DISPATCH, before
+#     any of these reads.
+# 100: '!g_rdata[63]' stuck at 1 in the search for the largest diagonal (S_NORM), so a diagonal
+#     word with a negative real part could win. A diagonal address (entry(i, i), below 136) is
+#     written only by a GRAM job of entries from 0, which the microcode field allows (0, or at
+#     least 136), and holds the rounded real part of the sum of |phi_i[n]|^2 over the job's
+#     words. That sum is non-negative and below 2^41 even for a pass of 1,024 cycles, so the
+#     48-bit accumulator never wraps, and the store rounds it and saturates it to at most
+#     0x7FFF_FFFF, which leaves bit 63 at 0. No other pass writes below address 136
+#     (gradient 136, scratch 152, Z 168, step 184, correlation 224 on), so bit 63 is 1 only in a
+#     word never written since power-up, whose content the specification leaves undefined.
