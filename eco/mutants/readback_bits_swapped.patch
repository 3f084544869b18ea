A read of LLRCFG returns bits 0 and 1 swapped.
Tests: llraccess
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -259,7 +259,7 @@
     if (is_status)
       read_word = {22'd0, err_first, err_frame, 6'd0, run_open, idle};
     if (is_llrcfg)
-      read_word = {30'd0, llrcfg_shift};
+      read_word = {30'd0, llrcfg_shift[0], llrcfg_shift[1]};
     if (is_table)
       read_word = table_rdata;
   end
