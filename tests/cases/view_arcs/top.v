module macro_top (clk);
  input clk;
  wire c1, c2, qa, qb, d1;
  BUFx4_ASAP7_75t_L b1 (.A(clk), .Y(c1));
  BUFx4_ASAP7_75t_L b2 (.A(clk), .Y(c2));
  DFFHQNx1_ASAP7_75t_L ra (.CLK(c1), .D(qa), .QN(qa));
  block u_block (.clk(c2), .d(qa), .q(qb));
  DFFHQNx1_ASAP7_75t_L rb (.CLK(c1), .D(qb), .QN(d1));
endmodule
