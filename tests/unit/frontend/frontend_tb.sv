// Basis unit testbench

`timescale 1ns / 1ps

module frontend_tb;

  localparam int PASS_CYCLES = 2578;
  localparam int FIRST_READ = 2;
  localparam int FIRST_WRITE = 13;
  localparam int FIRST_REFERENCE = 487;
  localparam int RUN_CYCLES = 514;
  localparam int MAX_CASES = 8;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          start = 1'b0;
  logic [4:0]    delay_int = '0;
  logic [7:0]    delay_frac = '0;
  logic [15:0]   fir_h0 = '0;
  logic [15:0]   fir_h1 = '0;
  logic [15:0]   fir_h2 = '0;
  logic [15:0]   fir_h3 = '0;
  logic          busy;
  logic          done;
  logic          ref_ce;
  logic [7:0]    ref_addr;
  logic [127:0]  ref_rdata;
  logic          obs_ce;
  logic          obs_we;
  logic [7:0]    obs_addr;
  logic [63:0]   obs_wdata;
  logic [63:0]   obs_rdata;
  logic          bread_ce = 1'b0;
  logic [7:0]    bread_addr = '0;
  logic [1023:0] bread_data;

  logic [127:0] ref_memory [256];
  logic [63:0]  obs_memory [256];
  logic [127:0] ref_stage;
  logic [63:0]  obs_stage;
  logic [31:0]  config_words [6];
  logic [127:0] expected_basis [2048];
  logic [63:0]  expected_target [256];

  int errors = 0;
  int cycle = 0;
  int start_cycle = 0;
  int done_cycle = 0;
  int ref_reads = 0;
  int period_ps = 678;

  dpd_basis dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
    .start      (start),
    .delay_int  (delay_int),
    .delay_frac (delay_frac),
    .fir_h0     (fir_h0),
    .fir_h1     (fir_h1),
    .fir_h2     (fir_h2),
    .fir_h3     (fir_h3),
    .busy       (busy),
    .done       (done),
    .ref_ce     (ref_ce),
    .ref_addr   (ref_addr),
    .ref_rdata  (ref_rdata),
    .obs_ce     (obs_ce),
    .obs_we     (obs_we),
    .obs_addr   (obs_addr),
    .obs_wdata  (obs_wdata),
    .obs_rdata  (obs_rdata),
    .bread_ce   (bread_ce),
    .bread_addr (bread_addr),
    .bread_data (bread_data)
  );

  // Drive the clock
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
    end
    forever begin
      #(period_ps / 2.0 * 1ps) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model the capture SRAMs with two cycles of read latency
  always @(posedge clk) begin
    if (ref_ce) begin
      ref_stage <= ref_memory[ref_addr];
    end
    ref_rdata <= ref_stage;
  end

  always @(posedge clk) begin
    if (obs_ce && obs_we) begin
      obs_memory[obs_addr] <= obs_wdata;
    end else if (obs_ce) begin
      obs_stage <= obs_memory[obs_addr];
    end
    obs_rdata <= obs_stage;
  end

  // Check the port rules in every cycle
  always @(posedge clk) begin
    if (rst_n && !busy && (ref_ce || obs_ce)) begin
      $display("ERROR cycle %0d: request port active while idle", cycle);
      errors++;
    end
    if (ref_ce) begin
      ref_reads++;
    end
    if (rst_n && done && busy) begin
      $display("ERROR cycle %0d: done while busy", cycle);
      errors++;
    end
  end

  // Check the port schedule of a pass
  always @(posedge clk) begin
    int step;
    step = cycle - start_cycle;
    if (rst_n && obs_ce && !obs_we
        && (step < FIRST_READ || step > FIRST_READ + 510 || step % 2 != 0
            || obs_addr != 8'((step - FIRST_READ) / 2))) begin
      $display("ERROR cycle %0d: observation read of word %0d in pass cycle %0d", cycle, obs_addr, step);
      errors++;
    end
    if (rst_n && obs_ce && obs_we
        && (step < FIRST_WRITE || step > FIRST_WRITE + 510 || step % 2 != 1
            || obs_addr != 8'((step - FIRST_WRITE) / 2))) begin
      $display("ERROR cycle %0d: target write of word %0d in pass cycle %0d", cycle, obs_addr, step);
      errors++;
    end
    if (rst_n && ref_ce
        && (step < FIRST_REFERENCE || step >= FIRST_REFERENCE + 4 * RUN_CYCLES)) begin
      $display("ERROR cycle %0d: reference read in pass cycle %0d", cycle, step);
      errors++;
    end
  end

  // Load one case from its folder
  task automatic load_case(input string folder);
    $readmemh({folder, "/ref.hex"}, ref_memory);
    $readmemh({folder, "/obs.hex"}, obs_memory);
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/basis.hex"}, expected_basis);
    $readmemh({folder, "/target.hex"}, expected_target);
    delay_int = config_words[0][4:0];
    delay_frac = config_words[1][7:0];
    fir_h0 = config_words[2][15:0];
    fir_h1 = config_words[3][15:0];
    fir_h2 = config_words[4][15:0];
    fir_h3 = config_words[5][15:0];
  endtask

  // Pulse start and wait for done
  task automatic run_pass(input bit pulse_again);
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    ref_reads = 0;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $display("ERROR: busy did not rise after start");
      errors++;
    end
    if (pulse_again) begin
      repeat (700) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end
    while (!done) begin
      @(negedge clk);
      if (cycle - start_cycle > PASS_CYCLES + 100) begin
        $display("ERROR: no done after %0d cycles", cycle - start_cycle);
        errors++;
        return;
      end
      if (!done && !busy) begin
        $display("ERROR cycle %0d: busy fell before done", cycle);
        errors++;
        return;
      end
    end
    done_cycle = cycle;
    $display("  done after %0d cycles, %0d reference reads", done_cycle - start_cycle, ref_reads);
    if (done_cycle - start_cycle != PASS_CYCLES) begin
      $display("ERROR: pass took %0d cycles, expected %0d", done_cycle - start_cycle, PASS_CYCLES);
      errors++;
    end
    @(negedge clk);
    if (done) begin
      $display("ERROR: done longer than one cycle");
      errors++;
    end
  endtask

  // Compare the target and the store with the model
  task automatic check_results(input string name);
    int mismatches;
    mismatches = 0;
    for (int address = 0; address < 256; address++) begin
      if (obs_memory[address] !== expected_target[address]) begin
        if (mismatches < 8) begin
          $display("ERROR %s: target word %0d is %h, expected %h", name, address,
                   obs_memory[address], expected_target[address]);
        end
        mismatches++;
      end
    end
    for (int address = 0; address < 258; address++) begin
      @(negedge clk);
      bread_ce = (address < 256);
      bread_addr = 8'(address);
      if (address >= 2) begin
        for (int macro = 0; macro < 8; macro++) begin
          if (bread_data[128*macro+:128] !== expected_basis[256*macro+address-2]) begin
            if (mismatches < 8) begin
              $display("ERROR %s: basis macro %0d word %0d is %h, expected %h", name, macro,
                       address - 2, bread_data[128*macro+:128], expected_basis[256*macro+address-2]);
            end
            mismatches++;
          end
        end
      end
    end
    @(negedge clk);
    bread_ce = 1'b0;
    errors += mismatches;
    $display("  %s: %0d mismatches in 256 target and 2048 basis words", name, mismatches);
  endtask

  // Abort a pass with a reset in its middle
  task automatic abort_pass();
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    repeat (1200) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (busy || ref_ce || obs_ce) begin
      $display("ERROR: busy or a request port stayed high in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    if (busy || done || ref_ce || obs_ce) begin
      $display("ERROR: activity after the aborted pass");
      errors++;
    end
  endtask

  // Stop a hung run
  initial begin
    #(40_000_000 * 1ps);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Run the passes and report
  task automatic run_cases(input int cases);
    string folder;
    $display("Reset");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if ($test$plusargs("abort")) begin
      void'($value$plusargs("case0=%s", folder));
      $display("Abort a pass of %s with a reset", folder);
      load_case(folder);
      abort_pass();
    end

    for (int index = 0; index < cases; index++) begin
      void'($value$plusargs($sformatf("case%0d=%%s", index), folder));
      $display("Pass %0d on %s", index, folder);
      load_case(folder);
      run_pass($test$plusargs("restart") && index == 0);
      check_results(folder);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask


  // Find the cases and run them
  initial begin
    int cases;
    string folder;
    cases = 0;
    while (cases < MAX_CASES && $value$plusargs($sformatf("case%0d=%%s", cases), folder)) begin
      cases++;
    end
    if (cases == 0) begin
      $display("BENCH FAIL: no case given (+case0=FOLDER)");
      $finish;
    end else begin
      run_cases(cases);
    end
  end

endmodule
