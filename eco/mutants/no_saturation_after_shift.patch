The shifted magnitude is saturated at 7 only at shift 0, and cut to three bits otherwise.
Tests: llrscale
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -45,7 +45,7 @@
     positive = one >= zero;
     magnitude = positive ? one - zero : zero - one;
     scaled = magnitude >> shift;
-    limited = (scaled > 6'd7) ? 3'd7 : scaled[2:0];
+    limited = (shift == 2'd0 && scaled > 6'd7) ? 3'd7 : scaled[2:0];
     return positive ? {1'b0, limited} : 4'(-{1'b0, limited});
   endfunction
 
