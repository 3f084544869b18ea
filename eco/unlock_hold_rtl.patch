--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -130,11 +130,13 @@
   end
 
   // Transfer state
+  // The reset drops req but leaves req_unlock as it was. The core may still
+  // copy a request up to three clk edges after req has fallen, and a dropped
+  // unlock must then still read as an unlock, never as an access.
   always_ff @(posedge hclk) begin
     if (slave_rst) begin
-      state      <= IDLE;
-      req        <= 1'b0;
-      req_unlock <= 1'b0;
+      state <= IDLE;
+      req   <= 1'b0;
     end else begin
       case (state)
         IDLE: begin
