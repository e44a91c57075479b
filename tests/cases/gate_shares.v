// Gate shares: one gate behind a clock buffer drives two flops; one flop runs free
module gate_case (clk, enable, d, q);
  input clk;
  input enable;
  input [2:0] d;
  output [2:0] q;
  wire gated;
  wire gated_leaf;
  ICGx2_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  BUFx4_ASAP7_75t_L leaf (.A(gated), .Y(gated_leaf));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(gated_leaf), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(gated_leaf), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \q_reg[2]  (.CLK(clk), .D(d[2]), .QN(q[2]));
endmodule
