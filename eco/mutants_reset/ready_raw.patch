Tests: coreedge resetwindow
hreadyout in the OKAY cycle is masked by the raw core reset.
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -246,7 +246,7 @@
   end
 
   // Bus outputs
-  assign ready_state = (state == IDLE & ~early) | (state == DONE & ~core_in_reset) | state == ERROR_LAST;
+  assign ready_state = (state == IDLE & ~early) | (state == DONE & ~core_in_reset & ~core_reset) | state == ERROR_LAST;
 
   assign error_state = (state == IDLE & early) | state == ERROR_FIRST | state == ERROR_LAST;
 
