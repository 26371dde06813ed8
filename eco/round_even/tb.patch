Revision 2 of the bench (ECO round_even): first draft, a comment only.

--- a/tb/bev_fuser_tb.sv
+++ b/tb/bev_fuser_tb.sv
@@ -1,5 +1,6 @@
 `timescale 1ns/1ps
 
+// revision 2 (round_even)
 module bev_fuser_tb;
   import bev_model_pkg::*;
 
