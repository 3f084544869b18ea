The shift is applied to the two's complement difference, not to its magnitude.
Tests: llrscale
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -42,9 +42,11 @@
     logic [5:0] magnitude;
     logic [5:0] scaled;
     logic [2:0] limited;
+    logic signed [6:0] difference;
     positive = one >= zero;
-    magnitude = positive ? one - zero : zero - one;
-    scaled = magnitude >> shift;
+    difference = signed'({1'b0, one}) - signed'({1'b0, zero});
+    difference = difference >>> shift;
+    scaled = difference[6] ? 6'(-difference) : difference[5:0];
     limited = (scaled > 6'd7) ? 3'd7 : scaled[2:0];
     return positive ? {1'b0, limited} : 4'(-{1'b0, limited});
   endfunction
