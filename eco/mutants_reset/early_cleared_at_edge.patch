Tests: fabricedge
The early flop is cleared by hresetn only at an hclk edge, as in release 3.0.
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -113,9 +113,9 @@
 
   DFFASRHQNx1_ASAP7_75t_R u_early (
     .CLK    (hclk),
-    .D      (early_next),
+    .D      (early_next & hresetn),
     .SETN   (1'b1),
-    .RESETN (hresetn),
+    .RESETN (1'b1),
     .QN     (early_n)
   );
 
