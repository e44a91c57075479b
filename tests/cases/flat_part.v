// Partition of the flat timing case: two registers with a gate between
module flat_part (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire n3;

 DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(n1));
 INVx1_ASAP7_75t_R i0 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n2), .QN(n3));
 INVx1_ASAP7_75t_R i1 (.A(n3), .Y(q));
endmodule
