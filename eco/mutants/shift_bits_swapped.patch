The lane shifts by LLRCFG with bits 0 and 1 swapped.
Tests: llrscale
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -44,7 +44,7 @@
     logic [2:0] limited;
     positive = one >= zero;
     magnitude = positive ? one - zero : zero - one;
-    scaled = magnitude >> shift;
+    scaled = magnitude >> {shift[0], shift[1]};
     limited = (scaled > 6'd7) ? 3'd7 : scaled[2:0];
     return positive ? {1'b0, limited} : 4'(-{1'b0, limited});
   endfunction
