The shifted magnitude is cut to four bits without saturating at 7.
Tests: llrscale
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -44,7 +44,7 @@
     difference = signed'({1'b0, one}) - signed'({1'b0, zero});
     magnitude = difference[6] ? 6'(-difference) : difference[5:0];
     scaled = magnitude >> shift;
-    limited = (scaled > 6'd7) ? 4'd7 : scaled[3:0];
+    limited = (shift == 2'd0 && scaled > 6'd7) ? 4'd7 : scaled[3:0];
     return difference[6] ? 4'(-limited) : limited;
   endfunction
 
