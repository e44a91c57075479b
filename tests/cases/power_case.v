// Small netlist for the power grouping and the power session
module power_case (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire clk_root;
  wire clk_leaf;
  wire d_inverted;
  BUFx4_ASAP7_75t_R clkbuf_0 (.A(core_clk), .Y(clk_root));
  INVx2_ASAP7_75t_R clkinv_1 (.A(clk_root), .Y(clk_leaf));
  INVx1_ASAP7_75t_R data_inverter (.A(d), .Y(d_inverted));
  DFFHQNx1_ASAP7_75t_R state (.CLK(clk_leaf), .D(d_inverted), .QN(q));
endmodule
