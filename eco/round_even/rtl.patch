Revision 2 of the top's RTL (ECO round_even), applied with patch -p1 to a copy of rtl/.

- bev_radar_merge: each channel's result is revision 1's, sat8((S + 128) >>> 8), with
  bit 0 cleared when the low 8 bits of the biased sum S + 128 are 0 (S mod 256 = 128),
  so that a tie rounds to the even value.
- bev_pkg: ID_VALUE reads 0x4245_5602 (revision 1: 0x4245_5601).

Nothing else changes: ports, latency, the register map and the partitions' RTL.

--- a/rtl/bev_radar_merge.sv
+++ b/rtl/bev_radar_merge.sv
@@ -34,6 +34,7 @@
     logic signed [SUM_W:0]   held;
     logic signed [SUM_W:0]   biased;
     logic signed [SUM_W-8:0] quotient;
+    logic                    tie;
 
     assign sum = (SUM_W+1)'($signed(psum.data[SUM_W*channel +: SUM_W]));
 
@@ -47,9 +48,12 @@
       end
     end
 
-    // round and saturate
+    // round and saturate; a sum halfway between two quotients (the low 8 bits of the
+    // biased sum are 0) is a tie, and its result has bit 0 cleared, so that a tie goes
+    // to the even quotient
     assign biased = sum + held;
     assign quotient = biased[SUM_W:8];
+    assign tie = biased[7:0] == 8'd0;
 
     always_comb begin
       if (quotient > 127) begin
@@ -59,6 +63,9 @@
       end else begin
         rounded[8*channel +: 8] = quotient[7:0];
       end
+      if (tie) begin
+        rounded[8*channel] = 1'b0;
+      end
     end
   end
 
--- a/rtl/bev_pkg.sv
+++ b/rtl/bev_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [7:0] ADDR_CAM_ORIGIN1 = 8'h08;
   localparam logic [7:0] ADDR_EDGE0 = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h4245_5601;
+  localparam logic [31:0] ID_VALUE = 32'h4245_5602;
 
   // reset values of the geometry registers
   localparam logic [5:0] RESET_EDGE_COUNT = 6'd2;
