// Lane receiver bench

`timescale 1ps / 1fs

module tb_lane_rx;

  `include "lane_counts.svh"

  localparam realtime LANE_HALF = 1356.336;
  localparam realtime CORE_HALF = 339.301;

  logic        lane_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] lane_data = '0;
  logic [1:0]  lane_header = '0;
  logic        lane_valid = 1'b0;
  logic [67:0] rd_word;
  logic        rd_avail;
  logic        rd_lap_ok;
  logic        rd_ptr_zero;
  logic        far_reset;
  logic        far_aligned;
  logic        lock_lost;
  logic        misaligned;
  logic        crc_failed;

  logic [67:0] stimulus [CYCLES];
  logic [70:0] expected [CYCLES];
  int          errors = 0;
  int          offers = 0;
  int          lock_count = 0;
  int          misaligned_count = 0;
  int          crc_count = 0;

  dpd_lane_rx dut (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .lane_data   (lane_data),
    .lane_header (lane_header),
    .lane_valid  (lane_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rd_step     (1'b0),
    .rd_word     (rd_word),
    .rd_avail    (rd_avail),
    .rd_lap_ok   (rd_lap_ok),
    .rd_ptr_zero (rd_ptr_zero),
    .far_reset   (far_reset),
    .far_aligned (far_aligned),
    .lock_lost   (lock_lost),
    .misaligned  (misaligned),
    .crc_failed  (crc_failed)
  );

  always #(LANE_HALF) lane_clk = ~lane_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  // Count the event pulses in the core clock
  always @(posedge core_clk) begin
    lock_count += int'(lock_lost);
    misaligned_count += int'(misaligned);
    crc_count += int'(crc_failed);
  end

  // Compare the offered word of one cycle with the model
  task automatic compare(input int cycle);
    logic [70:0] want;
    logic [70:0] got;
    want = expected[cycle];
    got = {dut.wr_en, dut.wr_tag, dut.wr_events, dut.plain};
    if (!want[70]) begin
      got[69:67] = '0;
      got[63:0] = '0;
    end
    if (got !== want) begin
      errors++;
      if (errors <= 10) begin
        $display("tb_lane_rx: cycle %0d got %h want %h", cycle, got, want);
      end
    end
    offers += int'(want[70]);
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_lane_rx: +vectors=FOLDER is missing");
    end
    $readmemh({folder, "/lane_in.hex"}, stimulus);
    $readmemh({folder, "/lane_expected.hex"}, expected);
    if ($isunknown(stimulus[CYCLES - 1]) || $isunknown(expected[CYCLES - 1])) begin
      $fatal(1, "tb_lane_rx: vectors in %s are incomplete", folder);
    end
    $display("tb_lane_rx: %0d cycles from %s", CYCLES, folder);

    // Leave reset
    repeat (4) @(negedge lane_clk);
    core_rst_n = 1'b1;
    rst_n = 1'b1;

    // Drive each cycle and check the one before
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge lane_clk);
      if (cycle > 0) begin
        compare(cycle - 1);
      end
      if (cycle < CYCLES) begin
        {rst_n, lane_valid, lane_header, lane_data} = stimulus[cycle];
        rst_n = !rst_n;
      end
      if (cycle % 500 == 0) begin
        $display("tb_lane_rx: cycle %0d, %0d offers checked, %0d errors", cycle, offers, errors);
      end
    end

    // Check the event pulses
    repeat (20) @(negedge core_clk);
    $display("tb_lane_rx: events lock %0d/%0d misaligned %0d/%0d crc %0d/%0d", lock_count, LOCK_LOST,
             misaligned_count, MISALIGNED, crc_count, CRC_FAILED);
    if (lock_count != LOCK_LOST || misaligned_count != MISALIGNED || crc_count != CRC_FAILED) begin
      errors++;
    end
    if (offers < 1000) begin
      $display("tb_lane_rx: only %0d offers were checked", offers);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("tb_lane_rx: %0d errors", errors);
    end
    $finish;
  end

endmodule
