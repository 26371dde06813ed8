// The cells of the pin access cases (run.tcl), each signal pin on a net of its own.
module pin_access ();
  wire old_d, old_clk, old_se, old_si, old_qn, far_a, far_y, near_a, near_y, new_far_a, new_far_y;
  SDFHx1_ASAP7_75t_L u_old (.D(old_d), .CLK(old_clk), .SE(old_se), .SI(old_si), .QN(old_qn));
  INVx1_ASAP7_75t_L u_far (.A(far_a), .Y(far_y));
  BUFx2_ASAP7_75t_L u_new_near (.A(near_a), .Y(near_y));
  BUFx2_ASAP7_75t_L u_new_far (.A(new_far_a), .Y(new_far_y));
endmodule
