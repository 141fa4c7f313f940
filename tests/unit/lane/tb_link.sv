// Link deskew bench

`timescale 1ps / 1fs

module tb_link;

  localparam int      WORDS = 16384;
  localparam realtime CORE_PERIOD = 678.168;
  localparam realtime LANE_PERIOD = 4.0 * CORE_PERIOD;
  localparam realtime LANE_RESET = 12.0 * LANE_PERIOD;
  localparam realtime CORE_RESET = 40000.0;

  // Release 27.5 core cycles after the multiblock start, in the middle of the window
  int                 release_phase = 27;
  int                 latency = 29;

  logic             core_clk = 1'b0;
  logic             core_arst_n = 1'b0;
  logic             core_rst_n;
  logic [3:0]       lane_clk = '0;
  logic [3:0]       lane_arst_n = '0;
  logic [3:0]       lane_rst_n;
  logic [63:0]      lane_data [4];
  logic [1:0]       lane_header [4];
  logic [3:0]       lane_valid = '0;
  logic             release_pulse = 1'b0;
  logic [3:0][67:0] rd_word;
  logic [3:0]       rd_avail;
  logic [3:0]       rd_lap_ok;
  logic [3:0]       rd_ptr_zero;
  logic [3:0]       far_reset;
  logic [3:0]       far_aligned;
  logic [3:0]       rd_step;
  logic [3:0]       lock_lost;
  logic [3:0]       misaligned;
  logic [3:0]       crc_failed;
  logic             release_q;
  logic             running;
  logic             lane_fault;
  logic             obs_valid;
  logic [63:0]      obs_sample;
  logic             obs_sob;
  logic             obs_crc_done;
  logic             obs_crc_err;

  // Transmitter and lane channel state
  logic [65:0] stream [4 * WORDS];
  logic [31:0] path0 [4 * WORDS];
  logic [31:0] path1 [4 * WORDS];
  realtime     lane_phase [4] = '{default: 0.0};
  realtime     lane_period [4] = '{default: LANE_PERIOD};
  realtime     last_edge [4] = '{default: 0.0};
  int          lane_offset [4];
  int          word_index [4];
  logic [3:0]  free_running = '0;
  int          corrupt_word = -1;
  logic        release_on = 1'b0;
  int          release_shift = 0;
  int          cycle = -1;

  // Checker state
  int          errors = 0;
  int          samples = 0;
  int          runs = 0;
  int          faults = 0;
  logic        fault_allowed = 1'b1;
  int          run_start = -1;
  int          last_sample = -1;
  int          crc_error_sample = -1;
  int          crc_errors_seen = 0;
  int          skip_sample = -1;
  logic        lane3_suspect = 1'b0;
  realtime     fault_time = 0.0;
  realtime     aligned_fall_time = 0.0;
  int          lock_count [4] = '{default: 0};
  int          misaligned_count [4] = '{default: 0};
  int          crc_count [4] = '{default: 0};

  dpd_reset_sync #(.STAGES(3)) u_core_reset (
    .clk    (core_clk),
    .arst_n (core_arst_n),
    .rst_n  (core_rst_n)
  );

  for (genvar i = 0; i < 4; i++) begin : lane
    dpd_reset_sync #(.STAGES(2)) u_reset (
      .clk    (lane_clk[i]),
      .arst_n (lane_arst_n[i]),
      .rst_n  (lane_rst_n[i])
    );

    dpd_lane_rx u_rx (
      .clk         (lane_clk[i]),
      .rst_n       (lane_rst_n[i]),
      .lane_data   (lane_data[i]),
      .lane_header (lane_header[i]),
      .lane_valid  (lane_valid[i]),
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .rd_step     (rd_step[i]),
      .rd_word     (rd_word[i]),
      .rd_avail    (rd_avail[i]),
      .rd_lap_ok   (rd_lap_ok[i]),
      .rd_ptr_zero (rd_ptr_zero[i]),
      .far_reset   (far_reset[i]),
      .far_aligned (far_aligned[i]),
      .lock_lost   (lock_lost[i]),
      .misaligned  (misaligned[i]),
      .crc_failed  (crc_failed[i])
    );

    // Run the lane clock at its own phase and period
    always begin
      realtime now;
      realtime next;
      now = $realtime;
      next = lane_phase[i] + $ceil((now + lane_period[i] / 4.0 - lane_phase[i]) / lane_period[i]) * lane_period[i];
      #(next - now);
      lane_clk[i] = 1'b1;
      last_edge[i] = $realtime;
      #(lane_period[i] / 2.0);
      lane_clk[i] = 1'b0;
    end

    // Present the word that the next edge samples
    always @(posedge lane_clk[i]) begin
      int w;
      if (free_running[i]) begin
        w = word_index[i] + 1;
      end else begin
        w = int'($floor(($realtime + LANE_PERIOD + 1.0) / LANE_PERIOD)) - lane_offset[i];
      end
      word_index[i] = w;
      if (w >= WORDS) begin
        $fatal(1, "tb_link: lane %0d ran out of words", i);
      end
      lane_valid[i] <= w >= 0;
      if (w >= 0) begin
        {lane_header[i], lane_data[i]} <= stream[i * WORDS + w] ^ ((i == 2 && w == corrupt_word) ? 66'h0_8000_0000_0000_0000 : 66'h0);
      end
    end

    // Count lane events
    always @(posedge core_clk) begin
      lock_count[i] += int'(lock_lost[i]);
      misaligned_count[i] += int'(misaligned[i]);
      crc_count[i] += int'(crc_failed[i]);
    end
  end

  dpd_deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .release_pulse (release_pulse),
    .rd_word       (rd_word),
    .rd_avail      (rd_avail),
    .rd_lap_ok     (rd_lap_ok),
    .rd_ptr_zero   (rd_ptr_zero),
    .far_reset     (far_reset),
    .far_aligned   (far_aligned),
    .rd_step       (rd_step),
    .release_q     (release_q),
    .running       (running),
    .lane_fault    (lane_fault),
    .obs_valid     (obs_valid),
    .obs_sample    (obs_sample),
    .obs_sob       (obs_sob),
    .obs_crc_done  (obs_crc_done),
    .obs_crc_err   (obs_crc_err)
  );

  // Core clock edges fall at (k + 0.5) periods, and lane words at whole lane periods
  always begin
    #(CORE_PERIOD / 2.0) core_clk = 1'b1;
    #(CORE_PERIOD / 2.0) core_clk = 1'b0;
  end

  always @(negedge lane[3].u_rx.aligned) begin
    aligned_fall_time = $realtime;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("tb_link: ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // Release once a multiblock, and check every output sample against the transmitter
  always @(posedge core_clk) begin
    int n;
    cycle <= cycle + 1;
    release_pulse <= release_on && (cycle + 2) % 128 == (release_phase + release_shift) % 128;

    if (!core_rst_n) begin
      run_start = -1;
    end

    if (core_rst_n && lane_fault) begin
      faults++;
      fault_time = $realtime - CORE_PERIOD;
      run_start = -1;
      if (!fault_allowed) begin
        fail("unexpected lane fault");
      end
    end

    if (core_rst_n && obs_valid) begin
      n = cycle - latency;
      if (n < 0 || n >= 4 * WORDS) begin
        fail($sformatf("sample index %0d out of range", n));
      end else begin
        if (run_start < 0) begin
          run_start = n;
          runs++;
          fault_allowed = 1'b0;
          lane3_suspect = 1'b0;
          if (n % 128 != 0) begin
            fail($sformatf("run starts at sample %0d", n));
          end
          $display("tb_link: run %0d starts with sample %0d at cycle %0d", runs, n, cycle);
        end else if (n != last_sample + 1) begin
          fail($sformatf("sample %0d follows %0d", n, last_sample));
        end
        last_sample = n;
        if (obs_sample[31:0] !== path0[n]) begin
          fail($sformatf("path 0 sample %0d is %h, not %h", n, obs_sample[31:0], path0[n]));
        end
        if (n != skip_sample && n != skip_sample + 1 && !(lane3_suspect && n % 4 >= 2) && obs_sample[63:32] !== path1[n]) begin
          fail($sformatf("path 1 sample %0d is %h, not %h", n, obs_sample[63:32], path1[n]));
        end
        if (obs_sob !== (n % 128 == 0)) begin
          fail($sformatf("obs_sob is %b on sample %0d", obs_sob, n));
        end
        if (n % 128 == 60 && n - run_start >= 128 && obs_crc_done !== 1'b1) begin
          fail($sformatf("no CRC result on sample %0d", n));
        end
        if (n % 128 != 60 && obs_crc_done !== 1'b0) begin
          fail($sformatf("CRC result on sample %0d", n));
        end
        if (!lane3_suspect && obs_crc_err !== (n == crc_error_sample)) begin
          fail($sformatf("obs_crc_err is %b on sample %0d", obs_crc_err, n));
        end
        crc_errors_seen += int'(obs_crc_err === 1'b1 && !lane3_suspect);
        samples++;
      end
    end else if (core_rst_n && (obs_sob || obs_crc_done || obs_crc_err)) begin
      fail("a sample flag without obs_valid");
    end
  end

  // Wait for so many more checked samples
  task automatic wait_samples(input int count, input string what);
    int target;
    int limit;
    target = samples + count;
    limit = cycle + 6000 + 2 * count;
    while (samples < target) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: samples stopped at %0d of %0d", what, samples, target));
        break;
      end
    end
  endtask

  task automatic wait_fault(input string what);
    int earlier;
    int limit;
    earlier = faults;
    limit = cycle + 4000;
    while (faults == earlier && cycle < limit) begin
      @(posedge core_clk);
    end
    if (faults == earlier) begin
      fail($sformatf("%s: no lane fault", what));
    end
  endtask

  function automatic realtime random_phase();
    return real'($urandom_range(0, 2712000)) / 1000.0;
  endfunction

  // Reset the lanes of a mask, or the core, with new lane phases and offsets
  task automatic reset_trial(input int trial, input logic [3:0] mask, input logic core, input logic shortest);
    realtime length;
    fault_allowed = 1'b1;
    if (core) begin
      core_arst_n = 1'b0;
    end
    lane_arst_n = lane_arst_n & ~mask;
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) begin
        lane_phase[i] = random_phase();
        lane_period[i] = LANE_PERIOD;
        lane_offset[i] = $urandom_range(0, 3);
        free_running[i] = 1'b0;
      end
    end
    length = shortest ? 0.0 : real'($urandom_range(0, 60000));
    if (core) begin
      #(CORE_RESET + length);
      core_arst_n = 1'b1;
    end
    if (mask != 0) begin
      #(LANE_RESET + length / 2.0);
    end
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) begin
        #(real'($urandom_range(0, 3000)));
        lane_arst_n[i] = 1'b1;
      end
    end
    $display("tb_link: trial %0d: lanes %b core %b, offsets %0d %0d %0d %0d, phases %.1f %.1f %.1f %.1f ps", trial,
             mask, core, lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3],
             lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]);
    wait_samples(384, $sformatf("trial %0d", trial));
  endtask

  initial begin
    string folder;
    int    w;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_link: +vectors=FOLDER is missing");
    end
    if ($value$plusargs("release_phase=%d", release_phase)) begin
      latency = release_phase + 2;
    end
    $display("tb_link: release in cycle %0d of each multiblock", release_phase);
    for (int i = 0; i < 4; i++) begin
      $readmemh($sformatf("%s/link_lane%0d.hex", folder, i), stream, i * WORDS, (i + 1) * WORDS - 1);
      lane_phase[i] = random_phase();
      lane_period[i] = LANE_PERIOD;
      lane_offset[i] = i % 4;
      word_index[i] = -1;
    end
    $readmemh({folder, "/link_path0.hex"}, path0);
    $readmemh({folder, "/link_path1.hex"}, path1);
    if ($isunknown(stream[4 * WORDS - 1]) || $isunknown(path1[4 * WORDS - 1])) begin
      $fatal(1, "tb_link: vectors in %s are incomplete", folder);
    end

    // Start everything
    #(CORE_RESET);
    core_arst_n = 1'b1;
    lane_arst_n = 4'hF;
    release_on = 1'b1;
    wait_samples(384, "start");

    // Twenty resets with new phases and offsets
    for (int trial = 1; trial <= 20; trial++) begin
      case (trial % 4)
        0: reset_trial(trial, 4'hF, 1'b1, trial % 8 == 0);
        1: reset_trial(trial, 4'hF, 1'b0, 1'b0);
        2: reset_trial(trial, 4'hF, 1'b0, 1'b1);
        default: begin
          if (trial % 8 == 3) begin
            reset_trial(trial, 4'h0, 1'b1, 1'b0);
          end else begin
            reset_trial(trial, 4'h1 << (trial % 4 + trial / 8) % 4, 1'b0, 1'b1);
          end
        end
      endcase
    end

    // Reset one lane while running
    fault_allowed = 1'b1;
    #(real'($urandom_range(0, 2000)));
    begin
      realtime cause;
      cause = $realtime;
      lane_arst_n[1] = 1'b0;
      wait_fault("lane 1 reset");
      $display("tb_link: lane reset to lane_fault %.0f ps", fault_time - cause);
      if (fault_time - cause > 5.0 * CORE_PERIOD) begin
        fail("lane reset took too long to fault");
      end
      #(LANE_RESET);
      lane_arst_n[1] = 1'b1;
    end
    wait_samples(256, "after lane 1 reset");

    // Slip lane 3 by one word, whose samples are wrong until the misalignment is found
    fault_allowed = 1'b1;
    lane3_suspect = 1'b1;
    lane_offset[3] = lane_offset[3] == 3 ? 2 : lane_offset[3] + 1;
    wait_fault("lane 3 slip");
    if (lane[3].u_rx.aligned === 1'b0 && fault_time - aligned_fall_time > 5.0 * CORE_PERIOD) begin
      fail("alignment loss took too long to fault");
    end
    $display("tb_link: lane 3 slipped, offset now %0d", lane_offset[3]);
    wait_samples(256, "after lane 3 slip");
    if (misaligned_count[3] != 1) begin
      fail($sformatf("lane 3 reported %0d misaligned multiblocks", misaligned_count[3]));
    end

    // Corrupt one lane 2 word and expect its CRC error one multiblock later
    w = word_index[2] + 64;
    w = w - w % 32 + 5;
    skip_sample = 4 * w;
    crc_error_sample = 128 * (w / 32 + 1) + 60;
    corrupt_word = w;
    $display("tb_link: corrupting lane 2 word %0d, CRC error due on sample %0d", w, crc_error_sample);
    wait_samples(crc_error_sample - last_sample + 64, "CRC error");
    if (crc_errors_seen != 1 || crc_count[2] != 1) begin
      fail($sformatf("CRC error seen %0d times on the samples and %0d on lane 2", crc_errors_seen, crc_count[2]));
    end

    // Release at the wrong phase and expect faults without samples
    begin
      int earlier;
      fault_allowed = 1'b1;
      release_shift = 64;
      lane_arst_n[0] = 1'b0;
      wait_fault("lane 0 reset");
      earlier = samples;
      #(LANE_RESET);
      lane_arst_n[0] = 1'b1;
      wait_fault("release at the wrong phase");
      wait_fault("release at the wrong phase again");
      if (samples != earlier) begin
        fail("samples after a release at the wrong phase");
      end
      release_shift = 0;
      wait_samples(256, "after the wrong phase");
    end

    // Run lane 0 fast, then slow, until its buffer fails
    for (int pass = 0; pass < 6; pass++) begin
      realtime drift;
      drift = pass < 2 ? 0.02 : pass < 4 ? 0.2 : 0.05;
      fault_allowed = 1'b1;
      lane_phase[0] = last_edge[0];
      lane_period[0] = LANE_PERIOD * (pass % 2 == 0 ? 1.0 - drift : 1.0 + drift);
      free_running[0] = 1'b1;
      wait_fault(pass % 2 == 0 ? "overflow" : "underflow");
      if (pass % 2 == 0) begin
        $display("tb_link: lane 0 overflow found");
      end else begin
        $display("tb_link: lane 0 underflow found");
      end
      reset_trial(21 + pass, 4'h1, 1'b0, 1'b0);
    end

    // Reset the core while running
    #(real'($urandom_range(0, 2000)));
    reset_trial(27, 4'h0, 1'b1, 1'b1);

    $display("tb_link: %0d samples in %0d runs, %0d lane faults, events lock %0d %0d %0d %0d", samples, runs, faults,
             lock_count[0], lock_count[1], lock_count[2], lock_count[3]);
    if (lock_count[0] + lock_count[1] + lock_count[2] + lock_count[3] != 0) begin
      fail("unexpected lock loss");
    end
    if (runs < 29) begin
      fail($sformatf("only %0d runs", runs));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("tb_link: %0d errors", errors);
    end
    $finish;
  end

endmodule
