Tests: fabricreset corereset
The slave's reset clears req_unlock together with req again, as in release 3.1.
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -135,8 +135,9 @@
   // unlock must then still read as an unlock, never as an access.
   always_ff @(posedge hclk) begin
     if (slave_rst) begin
-      state <= IDLE;
-      req   <= 1'b0;
+      state      <= IDLE;
+      req        <= 1'b0;
+      req_unlock <= 1'b0;
     end else begin
       case (state)
         IDLE: begin
