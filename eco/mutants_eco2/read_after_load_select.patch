Tests: dropcross
err_drop is ORed into bit 10 of the read data register after its hold select, so it changes while a STATUS read crosses.
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -261,7 +261,7 @@
     if (is_ctrl)
       read_word = {26'd0, ctrl_lane, 3'd0, ctrl_enable};
     if (is_status)
-      read_word = {21'd0, err_drop, err_first, err_frame, 6'd0, run_open, idle};
+      read_word = {22'd0, err_first, err_frame, 6'd0, run_open, idle};
     if (is_llrcfg)
       read_word = {30'd0, llrcfg_shift};
     if (is_table)
@@ -276,6 +276,8 @@
       ack_rdata <= lane_rdata;
       ack_error <= 1'b0;
     end
+    if (is_status & err_drop)
+      ack_rdata[10] <= 1'b1;
   end
 
 endmodule
