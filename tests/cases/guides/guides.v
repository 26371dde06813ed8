// The cells of the guides case (run.tcl): a short chain of kit cells whose nets the
// global router routes.
module guides (input a, input clk, output y);
  wire n1, n2, n3, n4;
  BUFx2_ASAP7_75t_L u_in (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_turn (.D(n1), .CLK(clk), .QN(n2));
  INVx1_ASAP7_75t_L u_mid (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_far (.D(n3), .CLK(clk), .QN(n4));
  BUFx2_ASAP7_75t_L u_out (.A(n4), .Y(y));
endmodule
