Tests: dropflag
hresetn, as well as rst_n, clears err_drop.
--- a/rtl/cancan_host.sv
+++ b/rtl/cancan_host.sv
@@ -76,6 +76,7 @@
   ) u_regs (
     .clk           (clk),
     .core_rst      (core_rst),
+    .hresetn       (hresetn),
     .test_en       (test_en),
     .req           (req),
     .req_addr      (req_addr),
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                clk,
   input  logic                core_rst,
+  input  logic                hresetn,
   input  logic                test_en,
   input  logic                req,
   input  logic [10:0]         req_addr,
@@ -183,7 +184,6 @@
       ctrl_lane   <= 2'd0;
       err_frame   <= 1'b0;
       err_first   <= 1'b0;
-      err_drop    <= 1'b0;
     end else begin
       if (ctrl_write) begin
         ctrl_enable <= wdata[0];
@@ -192,10 +192,16 @@
 
       err_frame <= err_frame_set | (err_frame & ~(status_write & wdata[8]));
       err_first <= err_first_set | (err_first & ~(status_write & wdata[9]));
-      err_drop  <= err_drop_set | (err_drop & ~(status_write & wdata[10]));
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (core_rst | ~hresetn)
+      err_drop <= 1'b0;
+    else
+      err_drop <= err_drop_set | (err_drop & ~(status_write & wdata[10]));
+  end
+
   assign enable = ctrl_enable;
 
   // LLR scale
