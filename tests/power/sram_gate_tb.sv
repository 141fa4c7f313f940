// SRAM wrapper clock gate testbench

`timescale 1ns / 1ps

module sram_gate_tb;

  localparam real HALF_PERIOD = 0.339;
  localparam real TIMEOUT_NS = 200000.0;

  logic clk = 1'b0;
  logic [2:0] done;
  int errors [3];

  always #(HALF_PERIOD) clk = ~clk;

  sram_gate_driver #(.NAME("256x64"), .WIDTH(64), .ADDR_BITS(8)) u_256x64 (
    .clk    (clk),
    .done   (done[0]),
    .errors (errors[0])
  );

  sram_gate_driver #(.NAME("256x128"), .WIDTH(128), .ADDR_BITS(8)) u_256x128 (
    .clk    (clk),
    .done   (done[1]),
    .errors (errors[1])
  );

  sram_gate_driver #(.NAME("128x64"), .WIDTH(64), .ADDR_BITS(7)) u_128x64 (
    .clk    (clk),
    .done   (done[2]),
    .errors (errors[2])
  );

  initial begin
    string rounds;
    if (!$value$plusargs("rounds=%s", rounds))
      rounds = "idle";
    $display("sram_gate_tb: rounds %s", rounds);

    fork
      wait (done === 3'b111);
      #(TIMEOUT_NS);
    join_any

    if (done !== 3'b111)
      $error("SRAM_GATE FAIL: time-out at %0t, done %b", $realtime, done);
    else if (errors[0] + errors[1] + errors[2] > 0)
      $error("SRAM_GATE FAIL: %0d errors", errors[0] + errors[1] + errors[2]);
    else
      $display("SRAM_GATE PASS");
    $finish;
  end

endmodule
