Tests: coreedge
hrdata is masked by the raw core reset.
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -255,6 +255,6 @@
 
   assign hresp = ~slave_rst & error_state;
 
-  assign hrdata = (state == DONE & ~req_write & ~slave_rst & ~core_in_reset) ? rdata : 32'd0;
+  assign hrdata = (state == DONE & ~req_write & ~slave_rst & ~core_in_reset & ~core_reset) ? rdata : 32'd0;
 
 endmodule
