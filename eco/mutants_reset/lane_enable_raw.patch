Tests: coregates
The lanes' SRAM enables are masked by the raw core reset again.
--- a/rtl/cancan_lane.sv
+++ b/rtl/cancan_lane.sv
@@ -168,8 +168,8 @@
   // The enables take no term of the reset, which asserts at any point of the
   // cycle. Their sources are cleared by it on the next edge, so a reset never
   // clocks a macro with a short pulse.
-  assign lo_enable = read_enable | lo_access;
-  assign hi_enable = read_enable | hi_access;
+  assign lo_enable = ~rst & (read_enable | lo_access);
+  assign hi_enable = ~rst & (read_enable | hi_access);
   assign sram_row = (lo_access | hi_access) ? config_row : transport_row;
 
   // States 0 to 3
