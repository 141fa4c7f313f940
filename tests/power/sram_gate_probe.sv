// SRAM clock gate probe

`timescale 1ns / 1ps

module sram_gate_probe #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             test_en,
  input logic             ce,
  input logic             we,
  input logic             macro_clk,
  input logic             hold_clk,
  input logic [WIDTH-1:0] macro_word,
  input logic [WIDTH-1:0] rdata
);

  localparam int SHOWN = 3;

  longint cycles = 0;
  longint judged = 0;
  longint unknown = 0;
  longint accesses = 0;
  longint reads = 0;
  longint shut = 0;
  longint test_cycles = 0;
  longint macro_edges = 0;
  longint hold_edges = 0;
  longint missed_macro = 0;
  longint extra_macro = 0;
  longint missed_hold = 0;
  longint extra_hold = 0;
  longint stray_changes = 0;
  longint wrong_loads = 0;
  longint late_unknown = 0;

  longint macro_rises = 0;
  longint hold_rises = 0;
  longint macro_seen = 0;
  longint hold_seen = 0;

  // Inputs as the last core edge took them
  logic edge_ce = 1'bx;
  logic edge_we = 1'bx;
  logic edge_test = 1'bx;
  logic edge_read = 1'bx;
  logic previous_read = 1'bx;
  logic started = 1'b0;
  logic [WIDTH-1:0] previous_word;
  logic [WIDTH-1:0] previous_rdata;

  always @(posedge macro_clk)
    macro_rises++;

  always @(posedge hold_clk)
    hold_rises++;

  // Sample in the active region of the edge, before any register of the design updates
  always @(posedge clk) begin
    previous_read = edge_read;
    edge_ce = ce;
    edge_we = we;
    edge_test = test_en;
    if (ce === 1'b0)
      edge_read = 1'b0;
    else if (ce === 1'b1 && we === 1'b0)
      edge_read = 1'b1;
    else if (ce === 1'b1 && we === 1'b1)
      edge_read = 1'b0;
    else
      edge_read = 1'bx;
  end

  // Judge each cycle in its low phase, after the gated pulses of its edge
  always @(negedge clk) begin
    longint macro_pulses;
    longint hold_pulses;
    logic expect_hold;

    macro_pulses = macro_rises - macro_seen;
    hold_pulses = hold_rises - hold_seen;
    macro_seen = macro_rises;
    hold_seen = hold_rises;
    macro_edges += macro_pulses;
    hold_edges += hold_pulses;
    cycles++;

    if (started) begin
      expect_hold = previous_read | edge_test;

      // Macro clock against ce and test_en of the same edge
      if ($isunknown({edge_ce, edge_test})) begin
        unknown++;
        if (judged > 0) begin
          late_unknown++;
          if (late_unknown <= SHOWN)
            $display("%m: FAIL ce or test_en unknown at %0t after known cycles", $realtime);
        end
      end else begin
        judged++;
        if (edge_ce) begin
          accesses++;
          if (edge_read === 1'b1)
            reads++;
        end
        if (macro_pulses == 0)
          shut++;
        if (edge_test)
          test_cycles++;
        if ((edge_ce || edge_test) && macro_pulses != 1) begin
          missed_macro++;
          if (missed_macro <= SHOWN)
            $display("%m: FAIL access at %0t met a shut macro gate (%0d pulses, ce %b we %b test_en %b)", $realtime,
                     macro_pulses, edge_ce, edge_we, edge_test);
        end
        if (!edge_ce && !edge_test && macro_pulses != 0) begin
          extra_macro++;
          if (extra_macro <= SHOWN)
            $display("%m: FAIL macro clock pulsed at %0t without ce or test_en", $realtime);
        end
      end

      // Hold register against the read of the edge before and test_en of this one
      if (!$isunknown(expect_hold)) begin
        if (expect_hold && hold_pulses != 1) begin
          missed_hold++;
          if (missed_hold <= SHOWN)
            $display("%m: FAIL hold register not clocked at %0t after a read (read %b, test_en %b)", $realtime,
                     previous_read, edge_test);
        end
        if (!expect_hold && hold_pulses != 0) begin
          extra_hold++;
          if (extra_hold <= SHOWN)
            $display("%m: FAIL hold register clocked at %0t with no read pending", $realtime);
        end
        if (!expect_hold && rdata !== previous_rdata) begin
          stray_changes++;
          if (stray_changes <= SHOWN)
            $display("%m: FAIL rdata changed at %0t with no read pending, from %h to %h", $realtime,
                     previous_rdata, rdata);
        end
        if (expect_hold && rdata !== previous_word) begin
          wrong_loads++;
          if (wrong_loads <= SHOWN)
            $display("%m: FAIL rdata loaded %h at %0t, the macro offered %h", rdata, $realtime, previous_word);
        end
      end
    end

    started = 1'b1;
    previous_word = macro_word;
    previous_rdata = rdata;
  end

  final begin
    longint errors;
    errors = missed_macro + extra_macro + missed_hold + extra_hold + stray_changes + wrong_loads + late_unknown;
    $display("%m: %0d cycles, %0d judged, %0d unknown, %0d accesses, %0d reads, %0d shut, %0d macro edges, %0d hold edges, %0d with test_en, %0d errors",
             cycles, judged, unknown, accesses, reads, shut, macro_edges, hold_edges, test_cycles, errors);
    if (errors > 0)
      $error("%m: FAIL %0d missed and %0d extra macro edges, %0d missed and %0d extra hold edges, %0d stray changes, %0d wrong loads, %0d late unknown",
             missed_macro, extra_macro, missed_hold, extra_hold, stray_changes, wrong_loads, late_unknown);
  end

endmodule

bind dpd_sram_256x64 sram_gate_probe #(.WIDTH(64)) u_gate_probe (
  .clk        (clk),
  .test_en    (test_en),
  .ce         (ce),
  .we         (we),
  .macro_clk  (u_macro.clk),
  .hold_clk   (u_hold_gate.gclk),
  .macro_word (u_macro.rd_out),
  .rdata      (rdata)
);

bind dpd_sram_256x128 sram_gate_probe #(.WIDTH(128)) u_gate_probe (
  .clk        (clk),
  .test_en    (test_en),
  .ce         (ce),
  .we         (we),
  .macro_clk  (u_macro.clk),
  .hold_clk   (u_hold_gate.gclk),
  .macro_word (u_macro.rd_out),
  .rdata      (rdata)
);

bind dpd_sram_128x64 sram_gate_probe #(.WIDTH(64)) u_gate_probe (
  .clk        (clk),
  .test_en    (test_en),
  .ce         (ce),
  .we         (we),
  .macro_clk  (u_macro.clk),
  .hold_clk   (u_hold_gate.gclk),
  .macro_word (u_macro.rd_out),
  .rdata      (rdata)
);
