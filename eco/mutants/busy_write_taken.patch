A write while busy ends with ERROR but still changes LLRCFG.
Tests: llrscale
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -170,7 +170,7 @@
   assign table_write = exec & is_table & write & idle;
   assign ctrl_write = exec & is_ctrl & write;
   assign status_write = exec & is_status & write;
-  assign llrcfg_write = exec & is_llrcfg & write & idle;
+  assign llrcfg_write = exec & is_llrcfg & write;
   assign lt_write = exec & is_lt & write & idle;
   assign lt_read = exec & is_lt & ~write & idle;
 
