Tests: dropflag
Every beat taken without its first flag sets err_drop, also inside a run.
--- a/rtl/cancan_hub_input.sv
+++ b/rtl/cancan_hub_input.sv
@@ -119,7 +119,7 @@
   assign err_first_set = accept && open_q && sof && in_tuser[0];
   // A beat taken while no run is open and without its first flag is
   // discarded (the interface, Malformed input).
-  assign err_drop_set = accept && !keep;
+  assign err_drop_set = accept && !in_tuser[0];
 
   // Register contents as seen by the scheduler and gather
   assign fifo_count = fill;
