The slave maps haddr[12:4] == 0, so 0x00C crosses and ends OKAY.
Tests: llraccess
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -74,7 +74,7 @@
   // Address phase checks
   assign accept = hsel & htrans[1] & hready;
 
-  assign mapped = haddr[12] | (haddr[12:8] == 5'b00001) | (haddr[12:3] == 10'd0) | (haddr[12:2] == 11'd2);
+  assign mapped = haddr[12] | (haddr[12:8] == 5'b00001) | (haddr[12:4] == 9'd0);
 
   assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~mapped | core_in_reset;
 
