// Ungated SRAM wrapper reference

`timescale 1ns / 1ps

module sram_gate_reference #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 test_en,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata
);

  logic [WIDTH-1:0] memory [0:(1 << ADDR_BITS) - 1];
  logic [WIDTH-1:0] word;
  logic             read_pending = 1'b0;

  // Macro on the free-running clock. Its output is unknown after every edge without ce, as the
  // macro models give it, and a gated macro that missed those edges may hold any word there.
  always @(posedge clk) begin
    if (ce) begin
      if (we)
        memory[addr] <= wdata;
      word <= memory[addr];
    end else begin
      word <= 'x;
    end
  end

  // Hold register, loaded in the cycle after a read, and at every edge while test_en is high
  always @(posedge clk) begin
    read_pending <= ce & ~we;
    if (read_pending || test_en)
      rdata <= word;
  end

endmodule
