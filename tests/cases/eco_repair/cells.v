// The cells of the ECO repair cases (run.tcl): eco_re_x0 and eco_re_any stand for an
// ECO's XOR at its held register and OR4 at its result register, far apart; u_drive
// to u_load is an unchanged net as long.
module eco_repair (input a, input b, input clk, input c, output y, output z);
  wire held_q, x0_y, any_y, drive_y, result_q, load_y;
  DFFHQNx1_ASAP7_75t_L u_held (.D(a), .CLK(clk), .QN(held_q));
  XOR2x1_ASAP7_75t_L eco_re_x0 (.A(held_q), .B(b), .Y(x0_y));
  OR4x1_ASAP7_75t_L eco_re_any (.A(x0_y), .B(b), .C(b), .D(b), .Y(any_y));
  DFFHQNx1_ASAP7_75t_L u_result (.D(any_y), .CLK(clk), .QN(result_q));
  INVx1_ASAP7_75t_L u_drive (.A(c), .Y(drive_y));
  INVx1_ASAP7_75t_L u_load (.A(drive_y), .Y(load_y));
  assign y = result_q;
  assign z = load_y;
endmodule
