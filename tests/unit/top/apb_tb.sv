// APB and register block testbench

`timescale 1ns / 1ps

module apb_tb;

  logic        pclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        presetn = 1'b1;
  logic        core_reset_n = 1'b1;
  logic        pclk_rst_n;
  logic        core_rst_n;
  logic [11:0] paddr = 12'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        start;
  logic        path;
  logic        busy;
  logic        done;
  logic [15:0] iter_cycles = 16'h1234;
  logic        link_error;
  logic        uc_req;
  logic        uc_write;
  logic [6:0]  uc_addr;
  logic [63:0] uc_wdata;
  logic        uc_ack;
  logic        uc_err;
  logic [63:0] uc_rdata;
  logic        coef_req;
  logic        coef_write;
  logic [4:0]  coef_index;
  logic [35:0] coef_wdata;
  logic        coef_ack;
  logic        coef_err;
  logic [35:0] coef_rdata;
  logic [15:0] damping;
  logic [4:0]  peak_lag = 5'd19;
  logic [7:0]  peak_frac = 8'hA5;
  logic [15:0] cap_start;
  logic [15:0] bulk_delay;
  logic [15:0] fir_h0;
  logic [15:0] fir_h1;
  logic [15:0] fir_h2;
  logic [15:0] fir_h3;
  logic        running = 1'b1;
  logic [3:0]  aligned = 4'b1011;
  logic        lane_fault = 1'b0;
  logic [15:0] lane_events = 16'd0;

  real         core_half = 0.339084;
  int          failures = 0;
  int          accesses = 0;
  int          most_waits = 0;
  int          starts = 0;
  bit          flip = 1'b0;

  always #5 pclk = ~pclk;
  always #(core_half) core_clk = ~core_clk;

  dpd_reset_sync #(.STAGES(2)) u_pclk_reset (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (pclk_rst_n)
  );

  dpd_reset_sync #(.STAGES(3)) u_core_reset (
    .clk    (core_clk),
    .arst_n (core_reset_n),
    .rst_n  (core_rst_n)
  );

  dpd_apb dut (
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .start       (start),
    .path        (path),
    .busy        (busy),
    .done        (done),
    .iter_cycles (iter_cycles),
    .link_error  (link_error),
    .uc_req      (uc_req),
    .uc_write    (uc_write),
    .uc_addr     (uc_addr),
    .uc_wdata    (uc_wdata),
    .uc_ack      (uc_ack),
    .uc_err      (uc_err),
    .uc_rdata    (uc_rdata),
    .coef_req    (coef_req),
    .coef_write  (coef_write),
    .coef_index  (coef_index),
    .coef_wdata  (coef_wdata),
    .coef_ack    (coef_ack),
    .coef_err    (coef_err),
    .coef_rdata  (coef_rdata),
    .damping     (damping),
    .peak_lag    (peak_lag),
    .peak_frac   (peak_frac),
    .cap_start   (cap_start),
    .bulk_delay  (bulk_delay),
    .fir_h0      (fir_h0),
    .fir_h1      (fir_h1),
    .fir_h2      (fir_h2),
    .fir_h3      (fir_h3),
    .running     (running),
    .aligned     (aligned),
    .lane_fault  (lane_fault),
    .lane_events (lane_events)
  );

  // Model the sequencer and the solve unit's register ports
  logic [63:0] ucode [128];
  logic [35:0] present [32];
  logic [2:0]  uc_delay;
  logic [1:0]  coef_delay;
  logic        finish_now = 1'b0;
  logic        finish_link = 1'b0;
  int          uc_writes = 0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      link_error <= 1'b0;
      uc_ack     <= 1'b0;
      coef_ack   <= 1'b0;
      uc_delay   <= 3'd0;
      coef_delay <= 2'd0;
      for (int k = 0; k < 32; k++) begin
        present[k] <= 36'd0;
      end
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (finish_now && busy) begin
        busy       <= 1'b0;
        done       <= 1'b1;
        link_error <= finish_link;
      end

      uc_ack <= 1'b0;
      if (uc_req) begin
        uc_delay <= 3'd5;
      end else if (uc_delay != 3'd0) begin
        uc_delay <= uc_delay - 3'd1;
        if (uc_delay == 3'd1) begin
          uc_ack   <= 1'b1;
          uc_err   <= busy;
          uc_rdata <= ucode[uc_addr];
          if (uc_write && !busy) begin
            ucode[uc_addr] <= uc_wdata;
            uc_writes <= uc_writes + 1;
          end
        end
      end

      coef_ack <= 1'b0;
      if (coef_req) begin
        coef_delay <= 2'd2;
      end else if (coef_delay != 2'd0) begin
        coef_delay <= coef_delay - 2'd1;
        if (coef_delay == 2'd1) begin
          coef_ack   <= 1'b1;
          coef_err   <= coef_write & busy;
          coef_rdata <= present[coef_index];
          if (coef_write && !busy) begin
            present[coef_index] <= coef_wdata;
          end
        end
      end
    end
  end

  // Count the starts once the resets have acted
  always @(posedge core_clk) begin
    if (core_reset_n && core_rst_n && start && $time > 10) begin
      starts <= starts + 1;
    end
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("FAIL %s (at %0t)", what, $time);
    end
  endtask

  // One APB3 transfer. Outputs are sampled half a cycle before the edge.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit err);
    int waits = 0;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      check(pready === 1'b0, "pready unknown");
      waits++;
      if (waits > 40) begin
        check(1'b0, "access never ended");
        break;
      end
    end
    rdata = prdata;
    err   = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    accesses++;
    if (waits > most_waits) begin
      most_waits = waits;
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] value, input bit want_err);
    logic [31:0] rdata;
    bit          err;
    apb(1'b1, addr, value, rdata, err);
    check(err == want_err, $sformatf("write %h: pslverr %0d, expected %0d", addr, err, want_err));
  endtask

  task automatic read_reg(input logic [11:0] addr, input logic [31:0] want, input bit want_err);
    logic [31:0] rdata;
    bit          err;
    apb(1'b0, addr, 32'd0, rdata, err);
    if (flip) begin
      want = ~want;
    end
    check(err == want_err, $sformatf("read %h: pslverr %0d, expected %0d", addr, err, want_err));
    check(rdata === want, $sformatf("read %h: %h, expected %h", addr, rdata, want));
  endtask

  task automatic core_reset(real length);
    core_reset_n = 1'b0;
    #(length);
    core_reset_n = 1'b1;
  endtask

  task automatic end_iteration(bit with_link_error);
    @(posedge core_clk);
    finish_link = with_link_error;
    finish_now  = 1'b1;
    @(posedge core_clk);
    finish_now = 1'b0;
  endtask

  // Read every register at its reset value
  task automatic check_reset_values();
    read_reg(12'h000, 32'h4644_5044, 1'b0);
    read_reg(12'h004, 32'd0, 1'b0);
    read_reg(12'h008, {24'd0, aligned, 1'b0, 1'b0, running, 1'b0}, 1'b0);
    read_reg(12'h00C, 32'd0, 1'b0);
    read_reg(12'h010, 32'd0, 1'b0);
    read_reg(12'h014, 32'd0, 1'b0);
    read_reg(12'h018, 32'h1234, 1'b0);
    read_reg(12'h01C, {19'd0, peak_lag, peak_frac}, 1'b0);
    for (int a = 12'h020; a <= 12'h03C; a += 4) begin
      read_reg(a[11:0], 32'd0, a == 12'h02C);
    end
    read_reg(12'h100, 32'd0, 1'b0);
    read_reg(12'h208, 32'd0, 1'b0);
    read_reg(12'h2FC, 32'd0, 1'b0);
  endtask

  initial begin
    logic [31:0] rdata;
    bit          err;
    int          executed;

    // Expect every read inverted with +flip, to see the checks fail
    if ($test$plusargs("flip")) begin
      flip = 1'b1;
    end

    // Assert both resets with an edge, so that a random start state is cleared
    #1;
    presetn      = 1'b0;
    core_reset_n = 1'b0;
    #100;
    presetn      = 1'b1;
    core_reset_n = 1'b1;
    #100;

    $display("apb: reset values");
    check_reset_values();

    $display("apb: read and write every configuration register");
    write_reg(12'h004, 32'h0000_0010, 1'b0);
    read_reg(12'h004, 32'h0000_0010, 1'b0);
    check(path == 1'b1 && starts == 0, "PATH write started an iteration");
    write_reg(12'h020, 32'hFFFF_1357, 1'b0);
    write_reg(12'h024, 32'h0000_0042, 1'b0);
    write_reg(12'h028, 32'h0000_8001, 1'b0);
    write_reg(12'h030, 32'h0000_1111, 1'b0);
    write_reg(12'h034, 32'h0000_2222, 1'b0);
    write_reg(12'h038, 32'h0000_3333, 1'b0);
    write_reg(12'h03C, 32'h0000_C444, 1'b0);
    write_reg(12'h010, 32'hFFFF_FFFF, 1'b0);
    read_reg(12'h020, 32'h1357, 1'b0);
    read_reg(12'h024, 32'h42, 1'b0);
    read_reg(12'h028, 32'h8001, 1'b0);
    read_reg(12'h030, 32'h1111, 1'b0);
    read_reg(12'h034, 32'h2222, 1'b0);
    read_reg(12'h038, 32'h3333, 1'b0);
    read_reg(12'h03C, 32'hC444, 1'b0);
    read_reg(12'h010, 32'h7, 1'b0);
    check(cap_start == 16'h1357 && bulk_delay == 16'h42 && damping == 16'h8001, "configuration outputs");
    check(fir_h0 == 16'h1111 && fir_h1 == 16'h2222 && fir_h2 == 16'h3333 && fir_h3 == 16'hC444, "tap outputs");

    $display("apb: read-only registers, unmapped addresses");
    write_reg(12'h000, 32'h0, 1'b0);
    write_reg(12'h008, 32'hFFFF_FFFF, 1'b0);
    write_reg(12'h018, 32'hFFFF_FFFF, 1'b0);
    read_reg(12'h018, 32'h1234, 1'b0);
    write_reg(12'h02C, 32'h1, 1'b1);
    read_reg(12'h02C, 32'h0, 1'b1);
    read_reg(12'h040, 32'h0, 1'b1);
    read_reg(12'h10C, 32'h0, 1'b1);
    read_reg(12'h300, 32'h0, 1'b1);
    read_reg(12'hFFC, 32'h0, 1'b1);
    read_reg(12'h003, 32'h4644_5044, 1'b0);

    $display("apb: sticky bits and the interrupt");
    write_reg(12'h010, 32'h0, 1'b0);
    @(posedge core_clk);
    lane_events = 16'h8421;
    @(posedge core_clk);
    lane_events = 16'h0;
    read_reg(12'h014, 32'h8421, 1'b0);
    read_reg(12'h00C, 32'h4, 1'b0);
    repeat (6) @(posedge pclk);
    check(irq == 1'b0, "irq without an enable");
    write_reg(12'h010, 32'h4, 1'b0);
    repeat (4) @(posedge pclk);
    check(irq == 1'b1, "irq missing");
    write_reg(12'h014, 32'h0401, 1'b0);
    read_reg(12'h014, 32'h8020, 1'b0);
    write_reg(12'h00C, 32'h4, 1'b0);
    repeat (4) @(posedge pclk);
    check(irq == 1'b0, "irq stayed high after the clear");
    lane_fault = 1'b1;
    write_reg(12'h00C, 32'h4, 1'b0);
    lane_fault = 1'b0;
    read_reg(12'h00C, 32'h4, 1'b0);
    write_reg(12'h00C, 32'h4, 1'b0);
    write_reg(12'h014, 32'hFFFF, 1'b0);
    read_reg(12'h00C, 32'h0, 1'b0);

    $display("apb: microcode load and readback");
    write_reg(12'h100, 32'd126, 1'b0);
    for (int word = 0; word < 4; word++) begin
      write_reg(12'h104, 32'h1000_0000 + word, 1'b0);
      write_reg(12'h108, 32'hABC0_0000 + word, 1'b0);
    end
    read_reg(12'h100, 32'd2, 1'b0);
    check(ucode[126] == 64'hABC0_0000_1000_0000 && ucode[127] == 64'hABC0_0001_1000_0001, "microcode words 126, 127");
    check(ucode[0] == 64'hABC0_0002_1000_0002 && ucode[1] == 64'hABC0_0003_1000_0003, "microcode words 0, 1 after the wrap");
    write_reg(12'h100, 32'hFFFF_FF7F, 1'b0);
    read_reg(12'h100, 32'd127, 1'b0);
    read_reg(12'h104, 32'h1000_0001, 1'b0);
    read_reg(12'h108, 32'hABC0_0001, 1'b0);
    read_reg(12'h100, 32'd0, 1'b0);
    read_reg(12'h104, 32'h1000_0002, 1'b0);
    read_reg(12'h104, 32'h1000_0002, 1'b0);
    read_reg(12'h108, 32'hABC0_0002, 1'b0);
    read_reg(12'h100, 32'd1, 1'b0);

    $display("apb: coefficient access");
    write_reg(12'h200 + 8 * 19, 32'h0002_0001, 1'b0);
    write_reg(12'h204 + 8 * 19, 32'hFFFF_FFFE, 1'b0);
    check(present[19] == {18'h3FFFE, 18'h20001}, "coefficient 19 stored");
    read_reg(12'h200 + 8 * 19, 32'hFFFE_0001, 1'b0);
    read_reg(12'h204 + 8 * 19, 32'hFFFF_FFFE, 1'b0);
    write_reg(12'h204 + 8 * 3, 32'h0000_1234, 1'b0);
    check(present[3] == {18'h01234, 18'h20001}, "coefficient 3 takes the held Q part");
    read_reg(12'h200, 32'd0, 1'b0);

    $display("apb: start and the busy rules");
    write_reg(12'h004, 32'h0000_0001, 1'b0);
    check(starts == 1 && path == 1'b0, "start with path 0");
    read_reg(12'h008, {24'd0, aligned, 1'b0, 1'b0, running, 1'b1}, 1'b0);
    write_reg(12'h004, 32'h0000_0011, 1'b1);
    write_reg(12'h020, 32'h1, 1'b1);
    write_reg(12'h024, 32'h1, 1'b1);
    write_reg(12'h028, 32'h1, 1'b1);
    write_reg(12'h030, 32'h1, 1'b1);
    write_reg(12'h03C, 32'h1, 1'b1);
    write_reg(12'h104, 32'h1, 1'b1);
    write_reg(12'h108, 32'h1, 1'b1);
    read_reg(12'h104, 32'h0, 1'b1);
    read_reg(12'h108, 32'h0, 1'b1);
    write_reg(12'h200 + 8 * 19, 32'h5, 1'b1);
    write_reg(12'h204 + 8 * 19, 32'h5, 1'b1);
    read_reg(12'h204 + 8 * 19, 32'hFFFF_FFFE, 1'b0);
    write_reg(12'h010, 32'h3, 1'b0);
    write_reg(12'h100, 32'h9, 1'b0);
    read_reg(12'h100, 32'h9, 1'b0);
    check(starts == 1 && path == 1'b0 && cap_start == 16'h1357, "a refused write changed state");
    check(present[19] == {18'h3FFFE, 18'h20001}, "a refused coefficient write changed the set");
    end_iteration(1'b1);
    read_reg(12'h008, {24'd0, aligned, 1'b0, 1'b1, running, 1'b0}, 1'b0);
    read_reg(12'h00C, 32'h3, 1'b0);
    check(irq == 1'b1, "irq after the iteration");
    write_reg(12'h00C, 32'h3, 1'b0);
    write_reg(12'h200 + 8 * 31, 32'h3FFFF, 1'b0);
    write_reg(12'h204 + 8 * 31, 32'h20000, 1'b0);
    read_reg(12'h200 + 8 * 31, 32'hFFFF_FFFF, 1'b0);
    read_reg(12'h204 + 8 * 31, 32'hFFFE_0000, 1'b0);

    $display("apb: access during a core reset");
    fork
      core_reset(400.0);
      begin
        #50;
        read_reg(12'h000, 32'h4644_5044, 1'b0);
        read_reg(12'h020, 32'h0, 1'b1);
        write_reg(12'h020, 32'h77, 1'b1);
      end
    join
    #60;
    check_reset_values();

    $display("apb: core reset in every cycle of a transfer");
    executed = 0;
    for (int offset = 0; offset < 120; offset++) begin
      write_reg(12'h024, 32'h0, 1'b0);
      fork
        begin
          apb(1'b1, 12'h024, 32'h55, rdata, err);
        end
        begin
          #(0.5 * offset + 0.37 * (offset % 3));
          core_reset(40.0);
        end
      join
      #40;
      read_reg(12'h024, 32'h0, 1'b0);
      if (!err) begin
        executed++;
      end
    end
    $display("apb: %0d of 120 writes ended before the reset", executed);
    check(executed > 0 && executed < 120, "the sweep missed the transfer");

    $display("apb: microcode write pending across a core reset");
    for (int offset = 0; offset < 60; offset++) begin
      int writes_before;
      write_reg(12'h100, 32'd40, 1'b0);
      write_reg(12'h104, 32'hCAFE_0000 + offset, 1'b0);
      ucode[40] = 64'd0;
      fork
        begin
          apb(1'b1, 12'h108, 32'hBEEF_0000 + offset, rdata, err);
        end
        begin
          #(4.0 * offset);
          core_reset(40.0);
        end
      join
      writes_before = uc_writes;
      check(err || ucode[40] == {32'hBEEF_0000 + offset, 32'hCAFE_0000 + offset}, "answered write not stored");
      #200;
      check(uc_writes == writes_before, "a dropped microcode write ran after the reset");
    end

    $display("apb: APB reset in every cycle of a transfer");
    write_reg(12'h024, 32'h0, 1'b0);
    for (int offset = 0; offset < 60; offset++) begin
      fork
        begin
          fork
            begin
              apb(1'b1, 12'h024, 32'h100 + offset, rdata, err);
            end
            begin
              #(2.0 * offset + 0.21 * (offset % 5));
              presetn = 1'b0;
            end
          join_any
          disable fork;
        end
      join
      psel    = 1'b0;
      penable = 1'b0;
      #40;
      presetn = 1'b1;
      read_reg(12'h000, 32'h4644_5044, 1'b0);
      read_reg(12'h008, {24'd0, aligned, 1'b0, 1'b0, running, 1'b0}, 1'b0);
      apb(1'b0, 12'h024, 32'd0, rdata, err);
      check(!err && (rdata == 32'h0 || rdata == 32'h100 + offset), "APB reset left a wrong value");
      write_reg(12'h024, 32'h0, 1'b0);
    end

    $display("apb: access in the first cycle after each reset");
    for (int offset = 0; offset < 12; offset++) begin
      core_reset(40.0 + 1.1 * offset);
      apb(1'b0, 12'h020, 32'd0, rdata, err);
      check(rdata == 32'd0, "read in the first cycle after a core reset");
      repeat (5) @(posedge pclk);
      read_reg(12'h020, 32'h0, 1'b0);
    end
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    read_reg(12'h008, {24'd0, aligned, 1'b0, 1'b0, running, 1'b0}, 1'b0);

    $display("apb: both resets together at the minimum length");
    write_reg(12'h028, 32'h99, 1'b0);
    fork
      core_reset(40.0);
      begin
        presetn = 1'b0;
        #40;
        presetn = 1'b1;
      end
    join
    repeat (5) @(posedge pclk);
    check_reset_values();

    $display("apb: %0d accesses, at most %0d wait states", accesses, most_waits);
    check(most_waits <= 9, "too many wait states");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
