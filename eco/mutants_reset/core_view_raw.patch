Tests: coreedge resetwindow
The slave takes the core reset straight from its first synchronizer, which asserts at once.
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -77,11 +77,7 @@
     .rst       (core_reset)
   );
 
-  cancan_sync u_core_sync (
-    .clk (hclk),
-    .d   (core_reset),
-    .q   (core_in_reset)
-  );
+  assign core_in_reset = core_reset;
 
   cancan_sync u_ack_sync (
     .clk (hclk),
