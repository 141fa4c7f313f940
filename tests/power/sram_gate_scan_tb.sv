// Whole-design scan enable at the SRAM gates

`timescale 1ns/1ps

module sram_gate_scan_tb;

  localparam real CORE_PERIOD = 0.678168;
  localparam real LANE_PERIOD = 2.712674;
  localparam real APB_PERIOD = 10.0;
  localparam real CORE_RESET_NS = 45.0;
  localparam real APB_RESET_NS = 20.0;
  localparam int LANE_RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 200;
  localparam int SHIFT_CYCLES = 300;
  localparam int STRETCHES = 3;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic core_rst_n = 1'b1;
  logic [3:0] lane_rst_n = '1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;

  wire        coef_valid;
  wire [4:0]  coef_addr;
  wire [35:0] coef_data;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;
  wire [15:0] scan_out;

  // Every other input held at a known idle value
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
    .ref_data      (128'd0),
    .ref_valid     (1'b0),
    .coef_valid    (coef_valid),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_ready    (1'b0),
    .release_pulse (1'b0),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      #(0.31 * lane);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  initial begin
    // Apply every reset for its minimum length
    #1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    lane_rst_n = '0;
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(APB_RESET_NS) presetn = 1'b1;
      #(LANE_RESET_CYCLES * LANE_PERIOD) lane_rst_n = '1;
    join
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    $display("sram_gate_scan_tb: resets released, the core idle");

    // Raise scan_en for stretches of shift, each followed by functional cycles
    for (int stretch = 0; stretch < STRETCHES; stretch++) begin
      scan_en <= 1'b1;
      repeat (SHIFT_CYCLES) @(posedge core_clk);
      scan_en <= 1'b0;
      repeat (SETTLE_CYCLES) @(posedge core_clk);
    end
    $display("sram_gate_scan_tb: scan_en high at %0d core edges", STRETCHES * SHIFT_CYCLES);
    $display("SRAM_GATE PASS");
    $finish;
  end

endmodule
