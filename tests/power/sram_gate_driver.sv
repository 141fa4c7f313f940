// SRAM wrapper traffic and scoreboard

`timescale 1ns / 1ps

module sram_gate_driver #(
  parameter string NAME = "256x64",
  parameter int    WIDTH = 64,
  parameter int    ADDR_BITS = 8
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int SHOWN = 3;

  typedef logic [WIDTH-1:0] word_t;
  typedef logic [ADDR_BITS-1:0] addr_t;

  logic  test_en = 1'b0;
  logic  ce = 1'b0;
  logic  we = 1'b0;
  addr_t addr = '0;
  word_t wdata = '0;
  word_t rdata;
  word_t expected;

  word_t shadow [DEPTH];
  string round = "start";
  string shown_round = "";
  int    mismatches = 0;
  int    shown = 0;
  longint cycle = 0;

  initial begin
    done = 1'b0;
    errors = 0;
  end

  // Wrapper under test
  if (WIDTH == 128) begin : wrapper
    dpd_sram_256x128 u_dut (
      .clk     (clk),
      .test_en (test_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata)
    );
  end else if (ADDR_BITS == 7) begin : wrapper
    dpd_sram_128x64 u_dut (
      .clk     (clk),
      .test_en (test_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata)
    );
  end else begin : wrapper
    dpd_sram_256x64 u_dut (
      .clk     (clk),
      .test_en (test_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata)
    );
  end

  sram_gate_reference #(
    .WIDTH     (WIDTH),
    .ADDR_BITS (ADDR_BITS)
  ) u_reference (
    .clk     (clk),
    .test_en (test_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (expected)
  );

  // Count the gated pulses of each cycle
  longint macro_rises = 0;
  longint hold_rises = 0;

  always @(posedge wrapper.u_dut.u_macro.clk)
    macro_rises++;

  always @(posedge wrapper.u_dut.u_hold_gate.gclk)
    hold_rises++;

  // Sort each cycle's pulses by the test_en and ce that its edge took
  logic   edge_test = 1'b0;
  logic   edge_ce = 1'b0;
  longint macro_seen = 0;
  longint hold_seen = 0;
  longint test_cycles = 0;
  longint test_macro = 0;
  longint test_hold = 0;
  longint capture_cycles = 0;
  longint capture_open = 0;
  longint capture_wrong = 0;
  logic   after_test = 1'b0;

  always @(posedge clk) begin
    edge_test = test_en;
    edge_ce = ce;
  end

  always @(negedge clk) begin
    longint macro_pulses;
    longint hold_pulses;

    macro_pulses = macro_rises - macro_seen;
    hold_pulses = hold_rises - hold_seen;
    macro_seen = macro_rises;
    hold_seen = hold_rises;
    cycle++;

    if (edge_test) begin
      test_cycles++;
      test_macro += macro_pulses;
      test_hold += hold_pulses;
      after_test = 1'b1;
    end else if (after_test) begin
      capture_cycles++;
      if (edge_ce)
        capture_open++;
      if (macro_pulses != longint'(edge_ce))
        capture_wrong++;
      after_test = 1'b0;
    end

    // Compare with the reference in every cycle. Unknown bits of the reference stand for a word
    // that the wrapper leaves undefined, as after a macro edge without ce in a test_en stretch.
    if ((rdata ==? expected) !== 1'b1) begin
      mismatches++;
      if (round != shown_round) begin
        shown_round = round;
        shown = 0;
      end
      shown++;
      if (shown <= SHOWN)
        $display("sram_gate_tb: %s FAIL rdata %h in round %s at %0t, the reference holds %h", NAME, rdata, round,
                 $realtime, expected);
    end
  end

  function automatic word_t random_word();
    word_t value;
    for (int i = 0; i < WIDTH; i += 32)
      value[i +: 32] = $urandom;
    return value;
  endfunction

  function automatic addr_t random_addr();
    // Half the draws fall on eight addresses, for reads right after writes of the same word
    if ($urandom_range(1) == 0)
      return addr_t'($urandom_range(7));
    return addr_t'($urandom);
  endfunction

  // One cycle of the port. Called at an edge, it sets the inputs for the next one and waits for it.
  task automatic access(input logic enable, input logic write, input addr_t where, input word_t data);
    ce <= enable;
    we <= write;
    addr <= where;
    wdata <= data;
    if (enable && write)
      shadow[where] = data;
    @(posedge clk);
  endtask

  task automatic read(input addr_t where);
    access(1'b1, 1'b0, where, random_word());
  endtask

  task automatic write(input addr_t where, input word_t data);
    access(1'b1, 1'b1, where, data);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("sram_gate_tb: %s FAIL %s", NAME, message);
  endtask

  // Idle with ce low. The hold register loads at the first edge, from a read just before, and
  // must then keep held for the rest of the spell.
  task automatic idle(input int cycles, input word_t held, input string what);
    longint macro_start;
    longint hold_start;
    int changed;

    changed = 0;
    ce <= 1'b0;
    we <= 1'b0;
    @(posedge clk);
    @(negedge clk);
    macro_start = macro_rises;
    hold_start = hold_rises;
    repeat (cycles) begin
      @(negedge clk);
      if (rdata !== held)
        changed++;

      // Move the other inputs while ce stays low
      we <= 1'($urandom);
      addr <= random_addr();
      wdata <= random_word();
    end
    if ($isunknown(held))
      fail($sformatf("idle %s: the held word is unknown", what));
    if (changed > 0)
      fail($sformatf("idle %s: rdata left %h in %0d of %0d cycles", what, held, changed, cycles));
    if (macro_rises != macro_start || hold_rises != hold_start)
      fail($sformatf("idle %s: %0d macro and %0d hold edges in %0d idle cycles", what, macro_rises - macro_start,
                     hold_rises - hold_start, cycles));
    $display("sram_gate_tb: %s idle %0d cycles %s: %0d macro edges, %0d hold edges, rdata held %0s", NAME, cycles, what,
             macro_rises - macro_start, hold_rises - hold_start, changed == 0 ? "in every cycle" : "FAIL");
    @(posedge clk);
  endtask

  // Read one word and check it in the cycle after the read, during a short idle
  task automatic read_and_check(input addr_t where, input string what);
    word_t word;
    word = shadow[where];
    read(where);
    idle(4, word, what);
  endtask

  // Random reads, writes and idle gaps
  task automatic traffic(input int cycles, input int longest_gap);
    int reads;
    int writes;
    int gaps;

    reads = 0;
    writes = 0;
    gaps = 0;
    for (int i = 0; i < cycles; i++) begin
      case ($urandom_range(9))
        0, 1, 2, 3: begin
          read(random_addr());
          reads++;
        end
        4, 5, 6: begin
          write(random_addr(), random_word());
          writes++;
        end
        7, 8: access(1'b0, 1'($urandom), random_addr(), random_word());
        default: begin
          repeat ($urandom_range(longest_gap)) access(1'b0, 1'b0, '0, '0);
          gaps++;
        end
      endcase
    end
    $display("sram_gate_tb: %s %s: %0d reads, %0d writes, %0d gaps of up to %0d cycles", NAME, round, reads, writes,
             gaps, longest_gap);
  endtask

  // Write and read back every address, back to back
  task automatic fill();
    round = "fill";
    for (int a = 0; a < DEPTH; a++)
      write(addr_t'(a), random_word());
    for (int a = 0; a < DEPTH; a++)
      read(addr_t'(a));
    access(1'b0, 1'b0, '0, '0);
    $display("sram_gate_tb: %s fill: %0d writes and %0d reads back to back", NAME, DEPTH, DEPTH);
  endtask

  // First reads and writes after long spells with both gates shut
  task automatic idle_rounds();
    addr_t target;
    addr_t other;
    word_t data;
    int length;

    for (int spell = 0; spell < 6; spell++) begin
      round = $sformatf("idle %0d", spell);
      target = random_addr();
      other = addr_t'(target + 1);
      length = 2000 + int'($urandom_range(4000));

      case (spell % 3)
        // A read, a long idle, then a read as the first access
        0: begin
          read_and_check(target, "after a read");
          idle(length, shadow[target], "after a read");
          read_and_check(other, "after a read that ends a spell");
        end

        // A long idle, then a write as the first access and a read of it in the next cycle
        1: begin
          read(target);
          idle(length, shadow[target], "after a read");
          data = random_word();
          write(other, data);
          read(other);
          idle(4, data, "after a write that ends a spell and a read of it");
        end

        // A read, a write elsewhere, a long idle, then a read of the written word
        default: begin
          read(target);
          data = random_word();
          write(other, data);
          idle(length, shadow[target], "after a read and a write");
          read(other);
          read(target);
          write(target, random_word());
          read(target);
          idle(4, shadow[target], "after reads and a write that end a spell");
        end
      endcase
    end
  endtask

  // Stretches with test_en high, each followed by capture cycles with it low
  task automatic scan_rounds();
    for (int stretch = 0; stretch < 24; stretch++) begin
      round = $sformatf("scan %0d", stretch);
      test_en <= 1'b1;

      // Shift with the port idle, then with traffic
      repeat ($urandom_range(8, 40)) access(1'b0, 1'b0, random_addr(), random_word());
      repeat ($urandom_range(0, 40)) begin
        case ($urandom_range(3))
          0: read(random_addr());
          1: write(random_addr(), random_word());
          default: access(1'b0, 1'($urandom), random_addr(), random_word());
        endcase
      end

      // Capture with the functional enables, idle in every fourth stretch
      test_en <= 1'b0;
      repeat ($urandom_range(1, 3)) begin
        if (stretch % 4 == 0)
          access(1'b0, 1'b0, random_addr(), random_word());
        else if ($urandom_range(1) == 0)
          read(random_addr());
        else
          write(random_addr(), random_word());
      end
    end
    access(1'b0, 1'b0, '0, '0);
    $display("sram_gate_tb: %s scan: %0d cycles with test_en high, %0d macro edges, %0d hold edges", NAME, test_cycles,
             test_macro, test_hold);
    $display("sram_gate_tb: %s scan: %0d capture cycles after a stretch, %0d with ce, %0d with a wrong macro clock", NAME,
             capture_cycles, capture_open, capture_wrong);
    if (test_cycles == 0 || test_macro != test_cycles || test_hold != test_cycles)
      fail($sformatf("scan: %0d macro and %0d hold edges in %0d cycles with test_en high", test_macro, test_hold,
                     test_cycles));
    if (capture_cycles == 0 || capture_open == 0 || capture_open == capture_cycles || capture_wrong > 0)
      fail($sformatf("scan: %0d capture cycles, %0d with ce, %0d with a wrong macro clock", capture_cycles, capture_open,
                     capture_wrong));
  endtask

  initial begin
    string rounds;
    if (!$value$plusargs("rounds=%s", rounds))
      rounds = "idle";

    // Give each wrapper its own draws from the run's seed
    process::self().srandom($urandom + 1000 * WIDTH + ADDR_BITS);

    repeat (4) @(posedge clk);
    fill();
    round = "traffic";
    traffic(3000, 8);

    if (rounds == "scan") begin
      scan_rounds();
      round = "traffic after scan";
      traffic(2000, 8);
    end else begin
      idle_rounds();
      round = "traffic with gaps";
      traffic(3000, 60);
    end

    // Read every word back
    round = "readback";
    for (int a = 0; a < DEPTH; a++)
      read(addr_t'(a));
    idle(4, shadow[DEPTH - 1], "after the readback");

    errors += mismatches;
    $display("sram_gate_tb: %s done after %0d cycles, %0d mismatches with the reference, %0d errors", NAME, cycle,
             mismatches, errors);
    done = 1'b1;
  end

endmodule
