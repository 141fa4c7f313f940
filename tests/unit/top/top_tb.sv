// Top-level smoke testbench

`timescale 1ns / 1ps

module top_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [3:0]   lane_clk = 4'd0;
  logic [3:0]   lane_rst_n = 4'hF;
  logic [127:0] ref_data = 128'd0;
  logic         ref_valid = 1'b0;
  logic         coef_valid;
  logic [4:0]   coef_addr;
  logic [35:0]  coef_data;
  logic         release_pulse = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic [11:0]  paddr = 12'd0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = 32'd0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  int           failures = 0;

  always #0.339084 core_clk = ~core_clk;
  always #5 pclk = ~pclk;
  always #1.356337 lane_clk[0] = ~lane_clk[0];
  always #1.356201 lane_clk[1] = ~lane_clk[1];
  always #1.356472 lane_clk[2] = ~lane_clk[2];
  always #1.356337 lane_clk[3] = ~lane_clk[3];

  fecht_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_data    (64'd0),
    .lane0_header  (2'b00),
    .lane0_valid   (1'b0),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_data    (64'd0),
    .lane1_header  (2'b00),
    .lane1_valid   (1'b0),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_data    (64'd0),
    .lane2_header  (2'b00),
    .lane2_valid   (1'b0),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_data    (64'd0),
    .lane3_header  (2'b00),
    .lane3_valid   (1'b0),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .coef_valid    (coef_valid),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_ready    (1'b1),
    .release_pulse (release_pulse),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("FAIL %s (at %0t)", what, $time);
    end
  endtask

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
    do begin
      @(negedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 40);
    check(waits < 40, "access never ended");
    rdata = prdata;
    err   = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    bit          err;

    // Assert every reset with an edge, then release them
    #1;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    lane_rst_n = 4'h0;
    #100;
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    lane_rst_n = 4'hF;
    #100;

    $display("top: control outputs known after reset");
    check(coef_valid === 1'b0, "coef_valid not low");
    check(irq === 1'b0, "irq not low");
    check(pready === 1'b0 && pslverr === 1'b0, "APB outputs not idle");
    check(scan_out === 16'd0, "scan_out not tied low");

    $display("top: APB reaches the register block");
    apb(1'b0, 12'h000, 32'd0, rdata, err);
    check(!err && rdata === 32'h4644_5044, "ID");
    apb(1'b1, 12'h020, 32'h0000_0123, rdata, err);
    check(!err, "CAP_START write");
    apb(1'b0, 12'h020, 32'd0, rdata, err);
    check(!err && rdata === 32'h0000_0123, "CAP_START read back");
    apb(1'b0, 12'h008, 32'd0, rdata, err);
    check(!err && rdata === 32'd0, "STATUS with the lanes idle");

    $display("top: microcode store through the sequencer");
    apb(1'b1, 12'h100, 32'd5, rdata, err);
    apb(1'b1, 12'h104, 32'h8765_4321, rdata, err);
    apb(1'b1, 12'h108, 32'h0FED_CBA9, rdata, err);
    check(!err, "microcode write");
    apb(1'b1, 12'h100, 32'd5, rdata, err);
    apb(1'b0, 12'h104, 32'd0, rdata, err);
    check(!err && rdata === 32'h8765_4321, "microcode low half");
    apb(1'b0, 12'h108, 32'd0, rdata, err);
    check(!err && rdata === 32'h0FED_CBA9, "microcode high half");

    $display("top: present coefficients through the solve unit");
    apb(1'b1, 12'h200 + 8 * 21, 32'h0001_5555, rdata, err);
    apb(1'b1, 12'h204 + 8 * 21, 32'h0002_AAAA, rdata, err);
    check(!err, "coefficient write");
    apb(1'b0, 12'h200 + 8 * 21, 32'd0, rdata, err);
    check(!err && rdata === 32'h0001_5555, "coefficient Q");
    apb(1'b0, 12'h204 + 8 * 21, 32'd0, rdata, err);
    check(!err && rdata === 32'hFFFE_AAAA, "coefficient I");

    $display("top: core reset clears the core registers");
    core_rst_n = 1'b0;
    #40;
    core_rst_n = 1'b1;
    #60;
    apb(1'b0, 12'h020, 32'd0, rdata, err);
    check(!err && rdata === 32'd0, "CAP_START after a core reset");
    apb(1'b0, 12'h204 + 8 * 21, 32'd0, rdata, err);
    check(!err && rdata === 32'd0, "coefficient after a core reset");
    check(coef_valid === 1'b0 && irq === 1'b0, "control outputs after a core reset");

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
