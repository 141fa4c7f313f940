// Access duty of every SRAM wrapper: bound into the three wrappers, it counts
// the core cycles from time zero to the end of the run (the window of
// sign-off's activity count), and among them the cycles with ce high, split
// into writes and reads. It prints one line a macro at the end.

module sram_duty_probe (
  input logic clk,
  input logic ce,
  input logic we
);

  longint cycles;
  longint writes;
  longint reads;

  initial begin
    cycles = 0;
    writes = 0;
    reads = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (ce === 1'b1 && we === 1'b1) writes <= writes + 1;
    if (ce === 1'b1 && we === 1'b0) reads <= reads + 1;
  end

  final begin
    $display("SRAM_DUTY %m cycles %0d writes %0d reads %0d", cycles, writes, reads);
  end

endmodule

bind dpd_sram_256x64 sram_duty_probe u_duty_probe (.clk(clk), .ce(ce), .we(we));
bind dpd_sram_256x128 sram_duty_probe u_duty_probe (.clk(clk), .ce(ce), .we(we));
bind dpd_sram_128x64 sram_duty_probe u_duty_probe (.clk(clk), .ce(ce), .we(we));
