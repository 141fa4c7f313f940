// Iteration engine unit test

module engine_tb #(parameter int LANES = 6);



  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // Vectors
  logic [63:0]  obs_init [0:255];
  logic [127:0] ref_init [0:255];
  logic [35:0]  present_init [0:15];
  logic [35:0]  expected [0:15];
  logic [31:0]  residual [0:511];
  logic [15:0]  settings [0:6];
  logic [63:0]  program_words [0:127];
  string        dir;
  int           errors = 0;
  int           link_fault = 0;
  int           path_sel = 0;

  // Sequencer and register-block side
  logic        start = 1'b0;
  logic        path = 1'b0;
  logic        busy;
  logic        done;
  logic [15:0] iter_cycles;
  logic        link_error;
  logic        uc_req = 1'b0;
  logic        uc_write = 1'b0;
  logic [6:0]  uc_addr = '0;
  logic [63:0] uc_wdata = '0;
  logic        uc_ack;
  logic        uc_err;
  logic [63:0] uc_rdata;
  logic        coef_req = 1'b0;
  logic        coef_write = 1'b0;
  logic [4:0]  coef_index = '0;
  logic [35:0] coef_wdata = '0;
  logic        coef_ack;
  logic        coef_err;
  logic [35:0] coef_rdata;
  logic        coef_valid;
  logic [4:0]  coef_addr;
  logic [35:0] coef_data;
  logic        coef_ready;
  logic [15:0] damping;

  // Capture stand-in
  logic         cap_arm;
  logic         cap_done = 1'b0;
  logic         link_closed = 1'b0;
  logic         cap_link_error = 1'b0;
  logic         it_path;
  logic         it_obs_ce;
  logic         it_obs_we;
  logic [7:0]   it_obs_addr;
  logic [63:0]  it_obs_wdata;
  logic [63:0]  it_obs_rdata;
  logic         it_ref_ce;
  logic [7:0]   it_ref_addr;
  logic [127:0] it_ref_rdata;
  logic [63:0]  obs_mem [0:255];
  logic [127:0] ref_mem [0:255];
  logic [63:0]  obs_macro;
  logic [127:0] ref_macro;
  logic         obs_read;
  logic         ref_read;

  always_ff @(posedge clk) begin
    obs_read <= it_obs_ce & ~it_obs_we;
    ref_read <= it_ref_ce;
    if (it_obs_ce && it_obs_we) obs_mem[it_obs_addr] <= it_obs_wdata;
    if (it_obs_ce && !it_obs_we) obs_macro <= obs_mem[it_obs_addr];
    if (it_ref_ce) ref_macro <= ref_mem[it_ref_addr];
    if (obs_read) it_obs_rdata <= obs_macro;
    if (ref_read) it_ref_rdata <= ref_macro;
  end

  always @(posedge clk) begin
    if (cap_arm) begin
      link_closed <= 1'b0;
      repeat (20) @(posedge clk);
      cap_done <= 1'b1;
      @(posedge clk);
      cap_done <= 1'b0;
      repeat (50) @(posedge clk);
      cap_link_error <= link_fault != 0;
      link_closed <= 1'b1;
    end
  end

  // Basis unit and engine
  logic         basis_start;
  logic         basis_busy;
  logic         basis_done;
  logic         basis_ref_ce;
  logic [7:0]   basis_ref_addr;
  logic         basis_obs_ce;
  logic         basis_obs_we;
  logic [7:0]   basis_obs_addr;
  logic [63:0]  basis_obs_wdata;
  logic         bread_ce;
  logic [7:0]   bread_addr;
  logic [1023:0] bread_data;
  logic [4:0]   delay_int;
  logic [7:0]   delay_frac;

  logic         cfg_we;
  logic [2:0]   cfg_lane;
  logic [13:0]  cfg_data;
  logic         ctl_valid;
  logic         ctl_clear;
  logic         ctl_acc;
  logic         ctl_half;
  logic         ctl_split;
  logic [3:0]   ctl_step;
  logic         ctl_shift;
  logic         ctl_ref_load;
  logic [2:0]   rd_lane;
  logic         rd_acc;
  logic [47:0]  rd_re;
  logic [47:0]  rd_im;
  logic [31:0]  sop_a0;
  logic [31:0]  sop_a1;
  logic [31:0]  sop_b;
  logic         array_busy;

  logic         solve_peak;
  logic         solve_factor;
  logic         solve_send;
  logic         solve_discard;
  logic         solve_done;
  logic         solve_owns_lanes;
  logic         solve_cfg_we;
  logic [2:0]   solve_cfg_lane;
  logic [13:0]  solve_cfg_data;
  logic         solve_ctl_valid;
  logic         solve_ctl_clear;
  logic         solve_ctl_acc;
  logic [2:0]   solve_rd_lane;
  logic         solve_rd_acc;
  logic         store_valid;
  logic [7:0]   store_addr;
  logic [3:0]   res_term;
  logic [1:0]   res_shift;

  dpd_basis u_basis (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0),
    .start(basis_start), .delay_int(delay_int), .delay_frac(delay_frac),
    .fir_h0(settings[1]), .fir_h1(settings[2]), .fir_h2(settings[3]), .fir_h3(settings[4]),
    .busy(basis_busy), .done(basis_done),
    .ref_ce(basis_ref_ce), .ref_addr(basis_ref_addr), .ref_rdata(it_ref_rdata),
    .obs_ce(basis_obs_ce), .obs_we(basis_obs_we), .obs_addr(basis_obs_addr),
    .obs_wdata(basis_obs_wdata), .obs_rdata(it_obs_rdata),
    .bread_ce(bread_ce), .bread_addr(bread_addr), .bread_data(bread_data)
  );

  dpd_sequencer #(.LANES(LANES)) u_sequencer (
    .clk(clk), .rst_n(rst_n),
    .start(start), .path(path), .busy(busy), .done(done), .iter_cycles(iter_cycles), .link_error(link_error),
    .uc_req(uc_req), .uc_write(uc_write), .uc_addr(uc_addr), .uc_wdata(uc_wdata),
    .uc_ack(uc_ack), .uc_err(uc_err), .uc_rdata(uc_rdata),
    .cap_arm(cap_arm), .cap_done(cap_done), .link_closed(link_closed), .cap_link_error(cap_link_error),
    .it_path(it_path), .it_obs_ce(it_obs_ce), .it_obs_we(it_obs_we), .it_obs_addr(it_obs_addr),
    .it_obs_wdata(it_obs_wdata), .it_obs_rdata(it_obs_rdata), .it_ref_ce(it_ref_ce), .it_ref_addr(it_ref_addr),
    .basis_start(basis_start), .basis_done(basis_done),
    .basis_ref_ce(basis_ref_ce), .basis_ref_addr(basis_ref_addr),
    .basis_obs_ce(basis_obs_ce), .basis_obs_we(basis_obs_we), .basis_obs_addr(basis_obs_addr),
    .basis_obs_wdata(basis_obs_wdata),
    .bread_ce(bread_ce), .bread_addr(bread_addr),
    .cfg_we(cfg_we), .cfg_lane(cfg_lane), .cfg_data(cfg_data),
    .ctl_valid(ctl_valid), .ctl_clear(ctl_clear), .ctl_acc(ctl_acc), .ctl_half(ctl_half),
    .ctl_split(ctl_split), .ctl_step(ctl_step), .ctl_shift(ctl_shift), .ctl_ref_load(ctl_ref_load),
    .rd_lane(rd_lane), .rd_acc(rd_acc), .rd_re(rd_re), .rd_im(rd_im),
    .solve_peak(solve_peak), .solve_factor(solve_factor), .solve_send(solve_send),
    .solve_discard(solve_discard), .solve_done(solve_done), .solve_owns_lanes(solve_owns_lanes),
    .solve_cfg_we(solve_cfg_we), .solve_cfg_lane(solve_cfg_lane), .solve_cfg_data(solve_cfg_data),
    .solve_ctl_valid(solve_ctl_valid), .solve_ctl_clear(solve_ctl_clear), .solve_ctl_acc(solve_ctl_acc),
    .solve_rd_lane(solve_rd_lane), .solve_rd_acc(solve_rd_acc),
    .store_valid(store_valid), .store_addr(store_addr), .res_term(res_term), .res_shift(res_shift)
  );

  dpd_mac_array #(.LANES(LANES)) u_array (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0),
    .cfg_we(cfg_we), .cfg_lane(cfg_lane), .cfg_data(cfg_data),
    .ctl_valid(ctl_valid), .ctl_clear(ctl_clear), .ctl_acc(ctl_acc), .ctl_half(ctl_half),
    .ctl_split(ctl_split), .ctl_step(ctl_step), .ctl_shift(ctl_shift), .ctl_ref_load(ctl_ref_load),
    .bread_data(bread_data), .obs_rdata(it_obs_rdata), .ref_rdata(it_ref_rdata),
    .sop_a0(sop_a0), .sop_a1(sop_a1), .sop_b(sop_b),
    .rd_lane(rd_lane), .rd_acc(rd_acc), .rd_re(rd_re), .rd_im(rd_im), .busy(array_busy)
  );

  dpd_solve #(.LANES(LANES)) u_solve (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0),
    .path(it_path), .iter_busy(busy), .damping(damping),
    .peak_start(solve_peak), .factor_start(solve_factor), .send_start(solve_send),
    .discard(solve_discard), .done(solve_done),
    .store_valid(store_valid), .store_addr(store_addr), .rd_re(rd_re), .rd_im(rd_im),
    .res_term(res_term), .res_shift(res_shift),
    .cfg_we(solve_cfg_we), .cfg_lane(solve_cfg_lane), .cfg_data(solve_cfg_data),
    .ctl_valid(solve_ctl_valid), .ctl_clear(solve_ctl_clear), .ctl_acc(solve_ctl_acc),
    .rd_lane(solve_rd_lane), .rd_acc(solve_rd_acc),
    .sop_a0(sop_a0), .sop_a1(sop_a1), .sop_b(sop_b),
    .delay_int(delay_int), .delay_frac(delay_frac),
    .coef_valid(coef_valid), .coef_addr(coef_addr), .coef_data(coef_data), .coef_ready(coef_ready),
    .coef_sent(1'b1),
    .coef_req(coef_req), .coef_write(coef_write), .coef_index(coef_index), .coef_wdata(coef_wdata),
    .coef_ack(coef_ack), .coef_err(coef_err), .coef_rdata(coef_rdata)
  );

  // Report the cycle at which each instruction starts
  int cycle_now = 0;
  logic [6:0] pc_seen = '0;
  always_ff @(posedge clk) begin
    cycle_now <= cycle_now + 1;
    pc_seen <= u_sequencer.pc;
    if ($test$plusargs("pass_profile") && u_sequencer.pc != pc_seen) begin
      $display("engine: cycle %0d instruction %0d", cycle_now, u_sequencer.pc);
    end
  end

  // Take coefficients with random back-pressure
  int sent = 0;
  logic [35:0] sent_data [0:15];

  always_ff @(posedge clk) begin
    coef_ready <= ($urandom_range(0, 2) != 0);
    if (coef_valid && coef_ready) begin
      if (coef_addr != {path, 4'(sent)}) begin
        $display("FAIL coefficient address %h, expected %h", coef_addr, {path, 4'(sent)});
        errors++;
      end
      sent_data[sent % 16] <= coef_data;
      sent++;
    end
  end

  task automatic uc_access(input logic write, input logic [6:0] addr, input logic [63:0] data);
    @(negedge clk);
    uc_req = 1'b1;
    uc_write = write;
    uc_addr = addr;
    uc_wdata = data;
    @(negedge clk);
    uc_req = 1'b0;
    while (!uc_ack) @(negedge clk);
  endtask

  task automatic coef_access(input logic write, input logic [4:0] index, input logic [35:0] data);
    @(negedge clk);
    coef_req = 1'b1;
    coef_write = write;
    coef_index = index;
    coef_wdata = data;
    @(negedge clk);
    coef_req = 1'b0;
    while (!coef_ack) @(negedge clk);
  endtask

  initial begin
    int words;
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "engine_tb: give the vector folder with +vectors=DIR");
    void'($value$plusargs("link_fault=%d", link_fault));
    void'($value$plusargs("path=%d", path_sel));
    $readmemh({dir, "/obs.hex"}, obs_init);
    $readmemh({dir, "/ref.hex"}, ref_init);
    $readmemh({dir, "/present.hex"}, present_init);
    $readmemh({dir, "/expected.hex"}, expected);
    $readmemh({dir, "/residual.hex"}, residual);
    $readmemh({dir, "/settings.hex"}, settings);
    for (int i = 0; i < 128; i++) program_words[i] = '0;
    $readmemh("tests/cases/ucode.hex", program_words);
    for (int a = 0; a < 256; a++) begin
      obs_mem[a] = obs_init[a];
      ref_mem[a] = ref_init[a];
    end
    damping = settings[0];
    path = 1'(path_sel);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Load the microcode and the present set
    for (int i = 0; i < 16; i++) uc_access(1'b1, 7'(i), program_words[i]);
    uc_access(1'b0, 7'd1, '0);
    if (uc_rdata !== program_words[1]) begin
      $display("FAIL microcode read back %h", uc_rdata);
      errors++;
    end
    for (int i = 0; i < 16; i++) coef_access(1'b1, {path, 4'(i)}, present_init[i]);
    $display("engine: microcode and present set loaded");

    // Run one iteration
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    uc_access(1'b0, 7'd0, '0);
    if (!uc_err) begin
      $display("FAIL microcode access while busy was not refused");
      errors++;
    end
    fork
      begin
        wait (done);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("FAIL watchdog");
        $finish;
      end
    join_any
    disable fork;
    $display("engine: done after %0d cycles, link error %0d, delay %0d + %0d/256",
             iter_cycles, link_error, delay_int, delay_frac);
    $display("FIGURE iteration_cycles_engine %0d", iter_cycles);

    // Compare the peak, the residual, the sent coefficients and the present set
    if (delay_int !== settings[5][4:0] || delay_frac !== settings[6][7:0]) begin
      $display("FAIL delay %0d %0d expected %0d %0d", delay_int, delay_frac, settings[5], settings[6]);
      errors++;
    end
    for (int n = 0; n < 512; n++) begin
      logic [31:0] got;
      got = n[0] ? obs_mem[n / 2][31:0] : obs_mem[n / 2][63:32];
      if (got !== residual[n]) begin
        if (errors < 10) $display("FAIL residual %0d: %h expected %h", n, got, residual[n]);
        errors++;
      end
    end
    if (link_fault != 0) begin
      if (sent != 0) begin
        $display("FAIL %0d coefficients sent after a link error", sent);
        errors++;
      end
    end else begin
      if (sent != 16) begin
        $display("FAIL %0d coefficients sent", sent);
        errors++;
      end
      for (int i = 0; i < 16; i++) begin
        if (sent_data[i] !== expected[i]) begin
          $display("FAIL coefficient %0d: %h expected %h", i, sent_data[i], expected[i]);
          errors++;
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      coef_access(1'b0, {path, 4'(i)}, '0);
      if (coef_rdata !== (link_fault != 0 ? present_init[i] : expected[i])) begin
        $display("FAIL present %0d: %h", i, coef_rdata);
        errors++;
      end
    end

    // Print the stores when asked
    if ($test$plusargs("dump")) begin
      for (int a = 0; a < 256; a++) $display("gram %0d %h", a, u_solve.u_gram.u_macro.mem[a]);
      for (int a = 0; a < 256; a++) $display("factor %0d %h", a, u_solve.u_factor.u_macro.mem[a]);
    end

    if (errors == 0) $display("PASS engine");
    else $display("FAIL engine %0d errors", errors);
    $finish;
  end

endmodule
