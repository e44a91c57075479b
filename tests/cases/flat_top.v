// Top of the flat timing case, with one partition between two registers
module flat_top (clk, in, out);
 input clk;
 input in;
 output out;
 wire x;
 wire y;

 DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk), .D(in), .QN(x));
 flat_part u_part (.clk(clk), .d(x), .q(y));
 DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk), .D(y), .QN(out));
endmodule
