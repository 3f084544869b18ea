Tests: fabricreset corereset
req_unlock is cleared with req at the edge that takes the unlock's ack.
Equivalent at the ports: the core reads req_unlock only when it copies a request, the ack shows that the copy has been made, and ISSUE clears the bit anyway when it raises req again.
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -167,8 +167,9 @@
             state <= ERROR_FIRST;
             req   <= 1'b0;
           end else if (ack_seen) begin
-            state <= ISSUE;
-            req   <= 1'b0;
+            state      <= ISSUE;
+            req        <= 1'b0;
+            req_unlock <= 1'b0;
           end
         end
 
