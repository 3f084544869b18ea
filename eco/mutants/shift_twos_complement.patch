The shift is applied to the two's complement difference, not to its magnitude.
Tests: llrscale
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -42,8 +42,9 @@
     logic [5:0]        scaled;
     logic [3:0]        limited;
     difference = signed'({1'b0, one}) - signed'({1'b0, zero});
+    difference = difference >>> shift;
     magnitude = difference[6] ? 6'(-difference) : difference[5:0];
-    scaled = magnitude >> shift;
+    scaled = magnitude;
     limited = (scaled > 6'd7) ? 4'd7 : scaled[3:0];
     return difference[6] ? 4'(-limited) : limited;
   endfunction
