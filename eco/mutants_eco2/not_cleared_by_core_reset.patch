Tests: dropflag
rst_n leaves err_drop as it was.
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -183,7 +183,6 @@
       ctrl_lane   <= 2'd0;
       err_frame   <= 1'b0;
       err_first   <= 1'b0;
-      err_drop    <= 1'b0;
     end else begin
       if (ctrl_write) begin
         ctrl_enable <= wdata[0];
@@ -192,10 +191,13 @@
 
       err_frame <= err_frame_set | (err_frame & ~(status_write & wdata[8]));
       err_first <= err_first_set | (err_first & ~(status_write & wdata[9]));
-      err_drop  <= err_drop_set | (err_drop & ~(status_write & wdata[10]));
     end
   end
 
+  always_ff @(posedge clk) begin
+    err_drop <= err_drop_set | (err_drop & ~(status_write & wdata[10]));
+  end
+
   assign enable = ctrl_enable;
 
   // LLR scale
