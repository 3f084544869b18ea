Tests: coregates
exec, which opens the table words' clock gates, is masked by the raw core reset.
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -104,7 +104,7 @@
   // while it is locked, so it is answered with an error and not made. exec
   // takes no term of the reset itself, because it opens the table words'
   // clock gates.
-  assign exec = state == EXEC & ~locked & ~unlock;
+  assign exec = state == EXEC & ~locked & ~unlock & ~core_rst;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
