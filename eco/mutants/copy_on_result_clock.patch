The lane copy of the shift is loaded only on the gated result clock.
Tests: llrscale
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -102,7 +102,7 @@
   // LLRCFG is written only while the engine is idle, and the copy beside
   // the LLR logic takes it on every edge, so the long wire from the host is
   // an ordinary one-cycle path.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge result_clk) begin
     shift_copy <= llr_shift;
   end
 
