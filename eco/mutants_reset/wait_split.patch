Tests: coresplit
In WAIT the state leaves for ERROR_FIRST on the raw core reset while req is cleared only by the synchronized view.
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -184,9 +184,9 @@
         end
 
         WAIT: begin
-          if (core_in_reset) begin
-            state <= ERROR_FIRST;
-            req   <= 1'b0;
+          if (core_in_reset | core_reset) begin
+            state <= ERROR_FIRST;
+            req   <= req & ~core_in_reset;
           end else if (ack_seen & ack_error) begin
             state <= ERROR_FIRST;
             req   <= 1'b0;
