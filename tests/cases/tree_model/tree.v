module tree (clk, din, bin, dout, bout);
  input clk, din, bin;
  output dout, bout;
  wire c1, c2, c3, c4, m1, qn1, qn2;
  BUFx4_ASAP7_75t_L b1 (.A(clk), .Y(c1));
  BUFx4_ASAP7_75t_L b2 (.A(c1), .Y(c2));
  BUFx4_ASAP7_75t_L b3 (.A(c2), .Y(c3));
  BUFx4_ASAP7_75t_L b4 (.A(c3), .Y(c4));
  BUFx4_ASAP7_75t_L m0 (.A(clk), .Y(m1));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(c4), .D(din), .QN(qn1));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(c2), .D(din), .QN(qn2));
  INVx1_ASAP7_75t_L i1 (.A(qn1), .Y(dout));
  block u_block (.clk(m1), .d(bin), .q(bout));
endmodule
