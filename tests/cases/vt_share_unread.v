// Bad input for scripts/vt_share.py: a statement that is not a declaration
// or an instance, which the count must refuse rather than skip.
module vt_share_unread (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R g1 (.A(a), .Y(n1));
  always @(a) force n1 = 1'b0;
  BUFx2_ASAP7_75t_R g2 (.A(n1), .Y(y));
endmodule
