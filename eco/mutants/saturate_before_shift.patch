The magnitude is saturated at 7 and then shifted.
Tests: llrscale
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -43,8 +43,8 @@
     logic [3:0]        limited;
     difference = signed'({1'b0, one}) - signed'({1'b0, zero});
     magnitude = difference[6] ? 6'(-difference) : difference[5:0];
-    scaled = magnitude >> shift;
-    limited = (scaled > 6'd7) ? 4'd7 : scaled[3:0];
+    scaled = (magnitude > 6'd7) ? 6'd7 : magnitude;
+    limited = 4'(scaled >> shift);
     return difference[6] ? 4'(-limited) : limited;
   endfunction
 
