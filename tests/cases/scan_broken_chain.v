// Two scan chains, the second cut after its first flop, whose QN drives nothing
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

 SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_R out0 (.A(q1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
 SDFHx1_ASAP7_75t_R f3 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(q3));
 BUFx2_ASAP7_75t_L out1 (.A(q3), .Y(scan_out[1]));
endmodule
