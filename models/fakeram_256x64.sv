// fakeram_256x64 simulation model

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0] addr_in,
  input      we_in,
  input      [63:0] wd_in,
  input      clk,
  input      ce_in
);

  reg [63:0] mem [0:255];
  integer     word;

  // A write replaces the word and reads out the old one. An unknown address
  // or write enable spoils the array, and a cycle without ce_in leaves rd_out
  // unknown, so that a use of a stale output shows in four-state simulation.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {64{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
