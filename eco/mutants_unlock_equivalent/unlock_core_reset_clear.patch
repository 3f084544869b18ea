Tests: fabricreset corereset
req_unlock is cleared with req where UNLOCK_WAIT leaves for ERROR_FIRST on the core reset.
Equivalent at the ports: a late copy reaches a core that was just reset and is locked, which answers the request as an error whether it reads as an unlock or not and makes no access, and the slave has already ended the access with ERROR and still owes an unlock.
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -164,8 +164,9 @@
 
         UNLOCK_WAIT: begin
           if (core_in_reset) begin
-            state <= ERROR_FIRST;
-            req   <= 1'b0;
+            state      <= ERROR_FIRST;
+            req        <= 1'b0;
+            req_unlock <= 1'b0;
           end else if (ack_seen) begin
             state <= ISSUE;
             req   <= 1'b0;
