// Reset synchronizer whose output clears a register directly

module reset_reach_bad (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  wire stage_q;
  wire stage_n;
  wire cleared;
  wire one;

  TIEHIx1_ASAP7_75t_R u_one (.H(one));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage[0]  (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(stage_n));
  INVx1_ASAP7_75t_R u_inv (.A(stage_n), .Y(stage_q));
  AND2x2_ASAP7_75t_R u_and (.A(stage_q), .B(d), .Y(cleared));
  DFFHQNx1_ASAP7_75t_R u_data (.CLK(clk), .D(cleared), .QN(q));

endmodule
