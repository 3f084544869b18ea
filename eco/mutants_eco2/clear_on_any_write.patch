Tests: dropflag
Any STATUS write clears err_drop, whatever bit 10 holds.
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -192,7 +192,7 @@
 
       err_frame <= err_frame_set | (err_frame & ~(status_write & wdata[8]));
       err_first <= err_first_set | (err_first & ~(status_write & wdata[9]));
-      err_drop  <= err_drop_set | (err_drop & ~(status_write & wdata[10]));
+      err_drop  <= err_drop_set | (err_drop & ~status_write);
     end
   end
 
