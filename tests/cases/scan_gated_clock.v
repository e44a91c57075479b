// Two scan chains, with a flop of the second clocked through a gate that scan_mode shuts
module scan_case (core_clk, core_rst_n, scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire functional;
 wire gated_clk;

 SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 INVx1_ASAP7_75t_R i0 (.A(q0), .Y(q1));
 SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_R out0 (.A(q2), .Y(scan_out[0]));
 INVx1_ASAP7_75t_R mode (.A(scan_mode), .Y(functional));
 AND2x2_ASAP7_75t_R gate (.A(core_clk), .B(functional), .Y(gated_clk));
 SDFHx1_ASAP7_75t_R f2 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_R f3 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q3), .QN(q4));
 BUFx2_ASAP7_75t_R out1 (.A(q4), .Y(scan_out[1]));
endmodule
