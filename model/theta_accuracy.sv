// Accuracy of the reference model's azimuth against the true angle.
// Runs cordic_theta of bev_model_pkg on every position (px, py) of the rows py = y0 to
// y1 - 1 and every px of the 18-bit position range, and prints, for each band of |p|,
// the largest difference from atan2(py, px) in units of the 16-bit angle (LSB) and the
// largest distance along the arc that it makes (LSB * 2 pi / 65536 * |p|, in position
// units). The origin, which has no angle, is left out. flow/theta_accuracy.mk runs it in
// slices and model/theta_accuracy.py joins the slices.
module theta_accuracy;
  import bev_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam real LSB_PER_RADIAN = 65536.0 / (2.0 * PI);
  localparam int BANDS = 10;
  // lower bound of |p| in each band, each band up to the next one's bound
  localparam int LOWER [BANDS] = '{1, 64, 256, 1024, 4096, 8192, 16384, 32768, 65536, 131072};

  longint count [BANDS];
  real lsb [BANDS];
  int lsb_x [BANDS];
  int lsb_y [BANDS];
  real arc [BANDS];
  int arc_x [BANDS];
  int arc_y [BANDS];
  int y0;
  int y1;

  initial begin
    if (!$value$plusargs("y0=%d", y0) || !$value$plusargs("y1=%d", y1) ||
        y0 < POSITION_MIN || y1 > POSITION_MAX + 1 || y0 >= y1) begin
      $display("theta_accuracy: +y0 and +y1 must give rows within %0d to %0d", POSITION_MIN, POSITION_MAX);
      $fatal(1);
    end
    for (int b = 0; b < BANDS; b++) begin
      count[b] = 0;
      lsb[b] = -1.0;
      arc[b] = -1.0;
    end
    for (int y = y0; y < y1; y++) begin
      for (int x = POSITION_MIN; x <= POSITION_MAX; x++) begin
        longint r2;
        real error;
        real along;
        int b;
        r2 = longint'(x) * longint'(x) + longint'(y) * longint'(y);
        if (r2 == 0)
          continue;
        b = 0;
        for (int k = 1; k < BANDS; k++)
          if (r2 >= longint'(LOWER[k]) * longint'(LOWER[k]))
            b = k;
        error = real'(cordic_theta(x, y)) - $atan2(real'(y), real'(x)) * LSB_PER_RADIAN;
        error = error - 65536.0 * $floor((error + 32768.0) / 65536.0);
        if (error < 0.0)
          error = -error;
        along = error / LSB_PER_RADIAN * $sqrt(real'(r2));
        count[b]++;
        if (error > lsb[b]) begin
          lsb[b] = error;
          lsb_x[b] = x;
          lsb_y[b] = y;
        end
        if (along > arc[b]) begin
          arc[b] = along;
          arc_x[b] = x;
          arc_y[b] = y;
        end
      end
    end
    for (int b = 0; b < BANDS; b++) begin
      if (count[b] == 0)
        $display("theta-accuracy band %0d rows %0d %0d count 0", LOWER[b], y0, y1);
      else
        $display("theta-accuracy band %0d rows %0d %0d count %0d lsb %.6f at %0d %0d arc %.6f at %0d %0d",
                 LOWER[b], y0, y1, count[b], lsb[b], lsb_x[b], lsb_y[b], arc[b], arc_x[b], arc_y[b]);
    end
    $display("theta-accuracy done rows %0d %0d", y0, y1);
    $finish;
  end
endmodule
