Tests: dropcross
The discard reaches err_drop through one more register, an edge after the beat is taken.
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -58,6 +58,7 @@
   logic        err_frame;
   logic        err_first;
   logic        err_drop;
+  logic        err_drop_set_q;
   logic        idle;
   logic        is_ctrl;
   logic        is_status;
@@ -184,6 +185,7 @@
       err_frame   <= 1'b0;
       err_first   <= 1'b0;
       err_drop    <= 1'b0;
+      err_drop_set_q <= 1'b0;
     end else begin
       if (ctrl_write) begin
         ctrl_enable <= wdata[0];
@@ -192,7 +194,8 @@
 
       err_frame <= err_frame_set | (err_frame & ~(status_write & wdata[8]));
       err_first <= err_first_set | (err_first & ~(status_write & wdata[9]));
-      err_drop  <= err_drop_set | (err_drop & ~(status_write & wdata[10]));
+      err_drop_set_q <= err_drop_set;
+      err_drop  <= err_drop_set_q | (err_drop & ~(status_write & wdata[10]));
     end
   end
 
