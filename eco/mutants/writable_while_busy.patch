LLRCFG is written while busy and the write ends OKAY.
Tests: llraccess llrscale
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -165,7 +165,7 @@
 
   assign idle = ~ctrl_enable & engine_empty;
 
-  assign refuse = (is_lt | ((is_table | is_llrcfg) & write)) & ~idle;
+  assign refuse = (is_lt | (is_table & write)) & ~idle;
 
   assign table_write = exec & is_table & write & idle;
   assign ctrl_write = exec & is_ctrl & write;
