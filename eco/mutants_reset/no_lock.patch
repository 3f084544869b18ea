Tests: resetwindow
The core takes no lock after its reset, so the mend only delays the slave's view of the reset by two flops.
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -96,7 +96,7 @@
   // with an error, so the slave never waits on it. A req that falls during
   // an access (the fabric side was reset) sets fresh again, and the access
   // then ends without ack.
-  assign start = state == IDLE & req_seen & (fresh | locked);
+  assign start = state == IDLE & req_seen & fresh;
 
   assign dropped = fresh | ~req_seen;
 
@@ -104,7 +104,7 @@
   // while it is locked, so it is answered with an error and not made. exec
   // takes no term of the reset itself, because it opens the table words'
   // clock gates.
-  assign exec = state == EXEC & ~locked & ~unlock;
+  assign exec = state == EXEC & ~unlock;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
