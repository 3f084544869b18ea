The magnitude is saturated at 7 and then shifted.
Tests: llrscale
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -44,8 +44,8 @@
     logic [2:0] limited;
     positive = one >= zero;
     magnitude = positive ? one - zero : zero - one;
-    scaled = magnitude >> shift;
-    limited = (scaled > 6'd7) ? 3'd7 : scaled[2:0];
+    scaled = (magnitude > 6'd7) ? 6'd7 : magnitude;
+    limited = 3'(scaled >> shift);
     return positive ? {1'b0, limited} : 4'(-{1'b0, limited});
   endfunction
 
