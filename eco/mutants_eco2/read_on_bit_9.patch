Tests: dropflag
STATUS returns err_drop in bit 9 and err_first in bit 10.
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -261,7 +261,7 @@
     if (is_ctrl)
       read_word = {26'd0, ctrl_lane, 3'd0, ctrl_enable};
     if (is_status)
-      read_word = {21'd0, err_drop, err_first, err_frame, 6'd0, run_open, idle};
+      read_word = {21'd0, err_first, err_drop, err_frame, 6'd0, run_open, idle};
     if (is_llrcfg)
       read_word = {30'd0, llrcfg_shift};
     if (is_table)
