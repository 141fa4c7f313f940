// One clock gate and two flops

module icg_probe (
  input  clk,
  input  enable,
  input  scan_en,
  input  d,
  output q_free,
  output q_gated
);

  wire gated_clk;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_free (.CLK(clk), .D(d), .QN(q_free));
  DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(d), .QN(q_gated));

endmodule
