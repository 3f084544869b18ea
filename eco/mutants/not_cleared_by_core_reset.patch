LLRCFG has no reset, so rst_n leaves the shift as it was.
Tests: llrreset
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -196,9 +196,7 @@
 
   // LLR scale
   always_ff @(posedge clk) begin
-    if (core_rst)
-      llrcfg_shift <= 2'd0;
-    else if (llrcfg_write)
+    if (llrcfg_write)
       llrcfg_shift <= wdata[1:0];
   end
 
