Tests: dropcross
A write of 1 to bit 10 on the edge of a discard clears err_drop.
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -192,7 +192,7 @@
 
       err_frame <= err_frame_set | (err_frame & ~(status_write & wdata[8]));
       err_first <= err_first_set | (err_first & ~(status_write & wdata[9]));
-      err_drop  <= err_drop_set | (err_drop & ~(status_write & wdata[10]));
+      err_drop  <= (err_drop_set | err_drop) & ~(status_write & wdata[10]);
     end
   end
 
