// Control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.678168;
  localparam real LANE_PERIOD = 2.712674;
  localparam real APB_PERIOD = 10.0;
  localparam real CORE_RESET_NS = 45.0;
  localparam real APB_RESET_NS = 20.0;
  localparam int LANE_RESET_CYCLES = 3;
  localparam real SETTLE_NS = 100.0;
  localparam real WATCH_NS = 2000.0;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic core_rst_n = 1'b1;
  logic [3:0] lane_rst_n = '1;
  logic presetn = 1'b1;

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
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Run each clock at its own rate, the lanes out of phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      #(0.31 * lane);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // Apply every reset for its minimum length
  string skipped = "";
  int unknowns = 0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    #1;
    $display("xprop: asserting every reset%s", skipped == "" ? "" : {" but ", skipped});
    core_rst_n = skipped == "core";
    presetn = skipped == "apb";
    lane_rst_n = skipped == "lane" ? 4'hf : 4'h0;
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(APB_RESET_NS) presetn = 1'b1;
      #(LANE_RESET_CYCLES * LANE_PERIOD) lane_rst_n = '1;
    join
    $display("xprop: every reset released at %0.3f ns", $realtime);

    // Watch the control outputs once the synchronizers have let go
    #(SETTLE_NS);
    $display("xprop: watching the control outputs for %0.0f ns", WATCH_NS);
    repeat (int'(WATCH_NS / CORE_PERIOD)) begin
      @(negedge core_clk);
      if ($isunknown({coef_valid, coef_addr, pready, pslverr, irq, scan_out})) begin
        if (unknowns < 5) begin
          $display("xprop: at %0.3f ns coef_valid %b coef_addr %b pready %b pslverr %b irq %b scan_out %b",
            $realtime, coef_valid, coef_addr, pready, pslverr, irq, scan_out);
        end
        unknowns++;
      end
    end

    if (unknowns > 0) begin
      $error("XPROP FAIL control outputs unknown in %0d core cycles", unknowns);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
