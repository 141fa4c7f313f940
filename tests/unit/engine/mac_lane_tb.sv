// MAC lane unit test

module mac_lane_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_we = 1'b0;
  logic [13:0]  cfg_data = '0;
  logic         bc_valid = 1'b0;
  logic         bc_clear = 1'b0;
  logic         bc_acc = 1'b0;
  logic [2:0]   bc_step = '0;
  logic [511:0] bc_terms = '0;
  logic [31:0]  bc_obs = '0;
  logic [31:0]  bc_sop_a = '0;
  logic [31:0]  bc_sop_b = '0;
  logic [31:0]  bc_tap_even = '0;
  logic [31:0]  bc_tap_odd = '0;
  logic [47:0]  acc0_re;
  logic [47:0]  acc0_im;
  logic [47:0]  acc1_re;
  logic [47:0]  acc1_im;
  logic         busy;

  logic signed [47:0] model_re [0:1];
  logic signed [47:0] model_im [0:1];
  int errors = 0;
  int products = 0;

  dpd_mac_lane dut (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0),
    .cfg_we(cfg_we), .cfg_data(cfg_data),
    .bc_valid(bc_valid), .bc_clear(bc_clear), .bc_acc(bc_acc), .bc_step_hot(8'(1) << bc_step),
    .bc_terms(bc_terms), .bc_obs(bc_obs), .bc_sop_a(bc_sop_a), .bc_sop_b(bc_sop_b),
    .bc_tap_even(bc_tap_even), .bc_tap_odd(bc_tap_odd),
    .acc0_re(acc0_re), .acc0_im(acc0_im), .acc1_re(acc1_re), .acc1_im(acc1_im),
    .busy(busy)
  );

  always #1 clk = ~clk;

  // Draw a component, often at full scale
  function automatic logic [15:0] component();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return 16'h8000;
    if (pick == 1) return 16'h7FFF;
    return 16'($urandom);
  endfunction

  function automatic logic [31:0] sample();
    return {component(), component()};
  endfunction

  // Select an operand as the lane does
  function automatic logic [31:0] pick_a(input logic [4:0] sel, input logic step_mode);
    logic [3:0] field;
    field = step_mode ? {sel[3], bc_step} : sel[3:0];
    if (sel == 5'd16) return bc_obs;
    if (sel == 5'd17) return bc_sop_a;
    return bc_terms[32*field +: 32];
  endfunction

  function automatic logic [31:0] pick_b(input logic [4:0] sel);
    if (sel == 5'd16) return bc_obs;
    if (sel == 5'd17) return bc_sop_b;
    if (sel == 5'd18) return bc_tap_even;
    if (sel == 5'd19) return bc_tap_odd;
    return bc_terms[32*sel[3:0] +: 32];
  endfunction

  task automatic run_burst(input int length);
    logic [4:0] a_sel;
    logic [4:0] b_sel;
    logic       a_step;
    logic       conj_a;
    logic       conj_b;
    logic       active;
    logic [31:0] a;
    logic [31:0] b;
    logic signed [47:0] ar;
    logic signed [47:0] ai;
    logic signed [47:0] br;
    logic signed [47:0] bi;
    a_sel = 5'($urandom_range(0, 17));
    b_sel = 5'($urandom_range(0, 19));
    a_step = 1'($urandom);
    conj_a = 1'($urandom);
    conj_b = 1'($urandom);
    active = ($urandom_range(0, 7) != 0);

    // Load the configuration
    @(negedge clk);
    cfg_we = 1'b1;
    cfg_data = {active, a_sel, a_step, b_sel, conj_a, conj_b};
    @(negedge clk);
    cfg_we = 1'b0;

    // Issue products with random gaps
    for (int i = 0; i < length; i++) begin
      bc_valid = ($urandom_range(0, 3) != 0);
      bc_clear = ($urandom_range(0, 15) == 0);
      bc_acc = 1'($urandom);
      bc_step = 3'($urandom);
      for (int f = 0; f < 16; f++) bc_terms[32*f +: 32] = sample();
      bc_obs = sample();
      bc_sop_a = sample();
      bc_sop_b = sample();
      bc_tap_even = sample();
      bc_tap_odd = sample();
      if (bc_valid && active) begin
        a = pick_a(a_sel, a_step);
        b = pick_b(b_sel);
        ar = 48'(signed'(a[31:16]));
        ai = 48'(signed'(a[15:0]));
        br = 48'(signed'(b[31:16]));
        bi = 48'(signed'(b[15:0]));
        if (conj_a) ai = -ai;
        if (conj_b) bi = -bi;
        if (bc_clear) begin
          model_re[bc_acc] = 0;
          model_im[bc_acc] = 0;
        end
        model_re[bc_acc] = model_re[bc_acc] + ar * br - ai * bi;
        model_im[bc_acc] = model_im[bc_acc] + ar * bi + ai * br;
        products++;
      end
      @(negedge clk);
    end
    bc_valid = 1'b0;

    // Drain and compare both accumulators
    repeat (6) @(negedge clk);
    if (busy) begin
      $display("FAIL busy after drain");
      errors++;
    end
    if (acc0_re !== model_re[0] || acc0_im !== model_im[0] || acc1_re !== model_re[1] || acc1_im !== model_im[1]) begin
      $display("FAIL acc0 %h %h expected %h %h, acc1 %h %h expected %h %h",
               acc0_re, acc0_im, model_re[0], model_im[0], acc1_re, acc1_im, model_re[1], model_im[1]);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Start both accumulators from a cleared product
    @(negedge clk);
    cfg_we = 1'b1;
    cfg_data = {1'b1, 5'd16, 1'b0, 5'd16, 1'b0, 1'b0};
    @(negedge clk);
    cfg_we = 1'b0;
    bc_obs = '0;
    bc_valid = 1'b1;
    bc_clear = 1'b1;
    bc_acc = 1'b0;
    @(negedge clk);
    bc_acc = 1'b1;
    @(negedge clk);
    bc_valid = 1'b0;
    bc_clear = 1'b0;
    model_re[0] = 0;
    model_im[0] = 0;
    model_re[1] = 0;
    model_im[1] = 0;
    repeat (6) @(negedge clk);

    for (int burst = 0; burst < 400; burst++) begin
      run_burst($urandom_range(1, 60));
      if (burst % 100 == 99) $display("mac_lane: %0d bursts, %0d products, %0d errors", burst + 1, products, errors);
    end

    if (errors == 0) $display("PASS mac_lane %0d products", products);
    else $display("FAIL mac_lane %0d errors", errors);
    $finish;
  end

endmodule
