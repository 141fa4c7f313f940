// Capture unit testbench

`timescale 1ns / 1ps
module capture_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  cap_start = 16'd0;
  logic [15:0]  bulk_delay = 16'd0;
  logic         cap_arm = 1'b0;
  logic         cap_done;
  logic         link_closed;
  logic         link_error;
  logic [127:0] ref_data;
  logic         ref_valid = 1'b1;
  logic         release_seen = 1'b0;
  logic         lane_fault = 1'b0;
  logic         obs_valid = 1'b1;
  logic [63:0]  obs_sample;
  logic         obs_sob;
  logic         obs_crc_done;
  logic         obs_crc_err = 1'b0;
  logic         it_path = 1'b0;
  logic         it_obs_ce = 1'b0;
  logic         it_obs_we = 1'b0;
  logic [7:0]   it_obs_addr = 8'd0;
  logic [63:0]  it_obs_wdata = 64'd0;
  logic [63:0]  it_obs_rdata;
  logic         it_ref_ce = 1'b0;
  logic [7:0]   it_ref_addr = 8'd0;
  logic [127:0] it_ref_rdata;

  int           cycle = 0;
  int           sob_phase = 17;
  int           failures = 0;
  int           done_cycle;
  int           close_cycle;
  int           slip = 0;

  always #0.5 clk = ~clk;

  dpd_capture dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .cap_start    (cap_start),
    .bulk_delay   (bulk_delay),
    .cap_arm      (cap_arm),
    .cap_done     (cap_done),
    .link_closed  (link_closed),
    .link_error   (link_error),
    .ref_data     (ref_data),
    .ref_valid    (ref_valid),
    .release_seen (release_seen),
    .lane_fault   (lane_fault),
    .obs_valid    (obs_valid),
    .obs_sample   (obs_sample),
    .obs_sob      (obs_sob),
    .obs_crc_done (obs_crc_done),
    .obs_crc_err  (obs_crc_err),
    .it_path      (it_path),
    .it_obs_ce    (it_obs_ce),
    .it_obs_we    (it_obs_we),
    .it_obs_addr  (it_obs_addr),
    .it_obs_wdata (it_obs_wdata),
    .it_obs_rdata (it_obs_rdata),
    .it_ref_ce    (it_ref_ce),
    .it_ref_addr  (it_ref_addr),
    .it_ref_rdata (it_ref_rdata)
  );

  // Number the cycles. Inputs driven after edge n belong to cycle n.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] ref_sample(int path, int at, int slot);
    return {4'hA, path[1:0], slot[1:0], at[23:0]};
  endfunction

  function automatic logic [31:0] obs_value(int path, int at);
    return {4'h5, path[1:0], 2'b00, at[23:0]};
  endfunction

  // Stream both inputs as a function of the cycle
  always_comb begin
    ref_data     = {ref_sample(1, cycle, 0), ref_sample(1, cycle, 1),
                    ref_sample(0, cycle, 0), ref_sample(0, cycle, 1)};
    obs_sample   = {obs_value(1, cycle), obs_value(0, cycle)};
    obs_sob      = obs_valid & ((cycle % 128) == sob_phase);
    obs_crc_done = obs_valid & ((cycle % 128) == ((sob_phase + 60) % 128));
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  task automatic step(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic arm();
    cap_arm = 1'b1;
    step(1);
    cap_arm = 1'b0;
  endtask

  task automatic pulse_release();
    release_seen = 1'b1;
    step(1);
    release_seen = 1'b0;
  endtask

  // Wait for the windows and the link status, noting when each ended
  task automatic wait_capture(int limit);
    done_cycle  = -1;
    close_cycle = -1;
    for (int i = 0; i < limit && (done_cycle < 0 || close_cycle < 0); i++) begin
      if (cap_done && done_cycle < 0) begin
        done_cycle = cycle;
      end
      if (link_closed && close_cycle < 0) begin
        close_cycle = cycle;
      end
      step(1);
    end
  endtask

  // Read both stores of a path through the iteration port
  task automatic check_stores(int path, int ref_first, int obs_first);
    logic [127:0] want_ref;
    logic [63:0]  want_obs;
    int           errors = 0;
    it_path = path[0];
    for (int word = 0; word < 257; word++) begin
      it_ref_ce   = (word < 256);
      it_obs_ce   = (word < 256);
      it_ref_addr = word[7:0];
      it_obs_addr = word[7:0];
      step(1);
      if (word >= 1) begin
        for (int slot = 0; slot < 2; slot++) begin
          want_ref[127 - 64 * slot -: 32] = ref_sample(path, ref_first + 2 * (word - 1) + slot, 0);
          want_ref[95 - 64 * slot -: 32]  = ref_sample(path, ref_first + 2 * (word - 1) + slot, 1);
          want_obs[63 - 32 * slot -: 32]  = obs_value(path, obs_first + 2 * (word - 1) + slot);
        end
        if (it_ref_rdata !== want_ref || it_obs_rdata !== want_obs) begin
          if (errors == 0) begin
            $display("  word %0d: reference %h, expected %h", word - 1, it_ref_rdata, want_ref);
            $display("  word %0d: observation %h, expected %h", word - 1, it_obs_rdata, want_obs);
          end
          errors++;
        end
      end
    end
    it_ref_ce = 1'b0;
    it_obs_ce = 1'b0;
    check(errors == 0, $sformatf("path %0d stores, %0d words wrong", path, errors));
  endtask

  // Run one capture from a release at a given cycle
  task automatic run_capture(int start, int bulk, output int release_cycle);
    cap_start  = start[15:0];
    bulk_delay = bulk[15:0];
    step(2);
    arm();
    step(3);
    release_cycle = cycle;
    pulse_release();
  endtask

  // Find the CRC word that closes a capture
  function automatic int closing_crc(int last);
    int sob;
    int crc;
    sob = last + 1;
    while ((sob % 128) != sob_phase) begin
      sob++;
    end
    crc = sob + 1;
    while ((crc % 128) != ((sob_phase + 60) % 128)) begin
      crc++;
    end
    return crc;
  endfunction

  task automatic expect_clean(int release_cycle, int start, int bulk);
    int last;
    int crc;
    last = release_cycle + start + bulk + 512;
    crc  = closing_crc(last);
    wait_capture(2000);
    check(done_cycle == last + 2, $sformatf("cap_done in cycle %0d, expected %0d", done_cycle, last + 2));
    check(close_cycle == crc + 1, $sformatf("link closed in cycle %0d, expected %0d", close_cycle, crc + 1));
    check(!link_error, "clean capture reported a link error");
    check_stores(0, release_cycle + start + 1 + slip, release_cycle + start + bulk + 1 + slip);
    check_stores(1, release_cycle + start + 1 + slip, release_cycle + start + bulk + 1 + slip);
  endtask

  initial begin
    int release_cycle;
    int fault_at;

    // Expect the windows a cycle late with +slip, to see the checks fail
    if ($test$plusargs("slip")) begin
      slip = 1;
    end

    step(4);
    rst_n = 1'b1;
    step(2);

    $display("capture: clean windows, C = 5, B = 20");
    run_capture(5, 20, release_cycle);
    expect_clean(release_cycle, 5, 20);

    $display("capture: clean windows, C = 0, B = 0");
    run_capture(0, 0, release_cycle);
    expect_clean(release_cycle, 0, 0);

    $display("capture: C = 1, B = 1, release before the arm is not taken");
    pulse_release();
    step(5);
    run_capture(1, 1, release_cycle);
    expect_clean(release_cycle, 1, 1);

    $display("capture: lane fault and CRC error before the windows are ignored");
    cap_start  = 16'd300;
    bulk_delay = 16'd7;
    step(2);
    arm();
    step(2);
    lane_fault = 1'b1;
    step(1);
    lane_fault = 1'b0;
    step(2);
    release_cycle = cycle;
    pulse_release();
    while (!((cycle % 128) == ((sob_phase + 60) % 128))) begin
      step(1);
    end
    obs_crc_err = 1'b1;
    step(1);
    obs_crc_err = 1'b0;
    expect_clean(release_cycle, 300, 7);

    $display("capture: CRC error in the observation window");
    run_capture(3, 40, release_cycle);
    while (!(cycle > release_cycle + 3 + 40 + 200 && (cycle % 128) == ((sob_phase + 60) % 128))) begin
      step(1);
    end
    obs_crc_err = 1'b1;
    fault_at = cycle;
    step(1);
    obs_crc_err = 1'b0;
    wait_capture(2000);
    check(close_cycle == fault_at + 1, "CRC error did not close the status at once");
    check(link_error, "CRC error in the window not reported");
    check(done_cycle == release_cycle + 3 + 40 + 514, "cap_done moved by a link error");

    $display("capture: lane fault while the status is open after the windows");
    run_capture(2, 9, release_cycle);
    while (!cap_done) begin
      step(1);
    end
    step(30);
    check(!link_closed, "status closed too early");
    lane_fault = 1'b1;
    step(1);
    lane_fault = 1'b0;
    check(link_closed && link_error, "lane fault after the windows not reported at once");

    $display("capture: CRC error on the closing word");
    run_capture(2, 9, release_cycle);
    fault_at = closing_crc(release_cycle + 2 + 9 + 512);
    while (cycle < fault_at) begin
      check(!link_closed, "status closed before its CRC word");
      step(1);
    end
    obs_crc_err = 1'b1;
    step(1);
    obs_crc_err = 1'b0;
    check(link_closed && link_error, "CRC error on the closing word not reported");

    $display("capture: reference invalid for one window cycle");
    run_capture(4, 0, release_cycle);
    step(4 + 100);
    ref_valid = 1'b0;
    step(1);
    ref_valid = 1'b1;
    wait_capture(2000);
    check(link_error && close_cycle == release_cycle + 4 + 102, "reference gap not reported at once");

    $display("capture: deskew not running at the window start");
    obs_valid = 1'b0;
    run_capture(4, 10, release_cycle);
    wait_capture(2000);
    obs_valid = 1'b1;
    check(link_error && close_cycle == release_cycle + 4 + 10 + 2, "missing samples not reported at once");
    check(done_cycle == release_cycle + 4 + 10 + 514, "cap_done missing without samples");

    $display("capture: iteration port writes the named path");
    it_path      = 1'b1;
    it_obs_ce    = 1'b1;
    it_obs_we    = 1'b1;
    it_obs_addr  = 8'd77;
    it_obs_wdata = 64'h0123_4567_89AB_CDEF;
    step(1);
    it_obs_we = 1'b0;
    it_path   = 1'b0;
    step(1);
    it_obs_ce = 1'b0;
    step(2);
    check(it_obs_rdata !== 64'h0123_4567_89AB_CDEF, "write reached the other path");
    it_path   = 1'b1;
    it_obs_ce = 1'b1;
    step(1);
    it_obs_ce = 1'b0;
    step(2);
    check(it_obs_rdata === 64'h0123_4567_89AB_CDEF, "read back of the named path wrong");

    $display("capture: core reset in the middle of a capture");
    run_capture(2, 2, release_cycle);
    step(100);
    rst_n = 1'b0;
    step(1);
    check(!link_closed && !cap_done, "reset left a status");
    step(3);
    rst_n = 1'b1;
    step(700);
    check(!cap_done && !link_closed, "capture went on after a reset");
    run_capture(6, 3, release_cycle);
    expect_clean(release_cycle, 6, 3);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
