Tests: coreedge resetwindow
The unlock flag stays set for the access that follows the unlock, which the core then answers OKAY without making it.
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -179,7 +179,6 @@
           end else if (~ack_seen) begin
             state      <= WAIT;
             req        <= 1'b1;
-            req_unlock <= 1'b0;
           end
         end
 
