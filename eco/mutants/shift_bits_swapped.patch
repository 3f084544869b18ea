The lane shifts by LLRCFG with bits 0 and 1 swapped.
Tests: llrscale
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -43,7 +43,7 @@
     logic [3:0]        limited;
     difference = signed'({1'b0, one}) - signed'({1'b0, zero});
     magnitude = difference[6] ? 6'(-difference) : difference[5:0];
-    scaled = magnitude >> shift;
+    scaled = magnitude >> {shift[0], shift[1]};
     limited = (scaled > 6'd7) ? 4'd7 : scaled[3:0];
     return difference[6] ? 4'(-limited) : limited;
   endfunction
