Revision 2 of the reference model (ECO round_even), applied with patch -p1 to a copy of
model/.

- round_radar: revision 1's half-up rounding and saturation, then bit 0 cleared when the
  sum mod 256 is 128, as the revised radar rounding in the specification's section Radar
  sum, rounding and output gives.
- ID_VALUE reads 0x4245_5602.

--- a/model/bev_model_pkg.sv
+++ b/model/bev_model_pkg.sv
@@ -33,7 +33,7 @@
   localparam logic [7:0] ADDR_CAM_ORIGIN1 = 8'h08;
   localparam logic [7:0] ADDR_EDGE0 = 8'h20;
   localparam logic [7:0] ADDR_EDGE31 = 8'h3f;
-  localparam logic [31:0] ID_VALUE = 32'h4245_5601;
+  localparam logic [31:0] ID_VALUE = 32'h4245_5602;
 
   // azimuth steps, round(atan(2^-i) * 32768 / pi)
   localparam logic [15:0] ATAN_STEP [16] = '{
@@ -360,14 +360,21 @@
 
   // radar sum and output vector
 
+  // half up, saturated to 8 bits, then bit 0 cleared on a tie (sum mod 256 = 128), so
+  // that a tie goes to the even value
   function automatic logic [7:0] round_radar(int sum);
     int shifted;
+    logic [7:0] result;
     shifted = (sum + 128) >>> 8;
     if (shifted > 127)
-      return 8'sd127;
-    if (shifted < -128)
-      return 8'h80;
-    return shifted[7:0];
+      result = 8'sd127;
+    else if (shifted < -128)
+      result = 8'h80;
+    else
+      result = shifted[7:0];
+    if ((sum & 255) == 128)
+      result[0] = 1'b0;
+    return result;
   endfunction
 
   function automatic int radar_sum(radar_map_t m, logic [3:0][255:0] feature, int channel);
