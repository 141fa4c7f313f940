// Two short scan chains of kit cells

module scan_chain_small (clk_a, clk_b, data_in, scan_en, scan_in, scan_out, data_out);
  input clk_a;
  input clk_b;
  input data_in;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output data_out;
  wire in_buffered;
  wire a0_qn;
  wire a1_qn;
  wire a1_inverted;
  wire a2_qn;
  wire a2_d;
  wire clk_b_buffered;
  wire gated_clk;
  wire b0_qn;
  wire b1_qn;
  wire b2_qn;

  // Chain 0 on clk_a, with a buffer and an inverter in the chain
  BUFx2_ASAP7_75t_L u_in_buffer (.A(scan_in[0]), .Y(in_buffered));
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk_a), .D(data_in), .SE(scan_en), .SI(in_buffered), .QN(a0_qn));
  SDFHx1_ASAP7_75t_SL a1 (.CLK(clk_a), .D(data_in), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
  INVx1_ASAP7_75t_R u_hold (.A(a1_qn), .Y(a1_inverted));
  NAND2xp5_ASAP7_75t_R u_logic (.A(a0_qn), .B(a1_qn), .Y(a2_d));
  SDFHx2_ASAP7_75t_R a2 (.CLK(clk_a), .D(a2_d), .SE(scan_en), .SI(a1_inverted), .QN(a2_qn));
  BUFx2_ASAP7_75t_R u_out_buffer (.A(a2_qn), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R u_data (.A(a2_qn), .B(b2_qn), .Y(data_out));

  // Chain 1 on clk_b, through a buffer and a clock gate
  BUFx2_ASAP7_75t_R u_clk_buffer (.A(clk_b), .Y(clk_b_buffered));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_b_buffered), .ENA(data_in), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R b0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
  SDFHx1_ASAP7_75t_R b1 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(b0_qn), .QN(b1_qn));
  SDFHx1_ASAP7_75t_L b2 (.CLK(gated_clk), .D(b1_qn), .SE(scan_en), .SI(b1_qn), .QN(b2_qn));
  SDFHx1_ASAP7_75t_R b3 (.CLK(gated_clk), .D(b2_qn), .SE(scan_en), .SI(b2_qn), .QN(scan_out[1]));

endmodule
