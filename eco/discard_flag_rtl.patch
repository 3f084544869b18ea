--- a/rtl/cancan_host.sv
+++ b/rtl/cancan_host.sv
@@ -29,6 +29,7 @@
   input  logic                run_open,
   input  logic                err_frame_set,
   input  logic                err_first_set,
+  input  logic                err_drop_set,
   output logic                lt_wr,
   output logic                lt_rd,
   output logic [5:0]          lt_row,
@@ -93,6 +94,7 @@
     .run_open      (run_open),
     .err_frame_set (err_frame_set),
     .err_first_set (err_first_set),
+    .err_drop_set  (err_drop_set),
     .lt_wr         (lt_wr),
     .lt_rd         (lt_rd),
     .lt_row        (lt_row),
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -26,6 +26,7 @@
   input  logic                run_open,
   input  logic                err_frame_set,
   input  logic                err_first_set,
+  input  logic                err_drop_set,
   output logic                lt_wr,
   output logic                lt_rd,
   output logic [5:0]          lt_row,
@@ -56,6 +57,7 @@
   logic [1:0]  llrcfg_shift;
   logic        err_frame;
   logic        err_first;
+  logic        err_drop;
   logic        idle;
   logic        is_ctrl;
   logic        is_status;
@@ -181,6 +183,7 @@
       ctrl_lane   <= 2'd0;
       err_frame   <= 1'b0;
       err_first   <= 1'b0;
+      err_drop    <= 1'b0;
     end else begin
       if (ctrl_write) begin
         ctrl_enable <= wdata[0];
@@ -189,6 +192,7 @@
 
       err_frame <= err_frame_set | (err_frame & ~(status_write & wdata[8]));
       err_first <= err_first_set | (err_first & ~(status_write & wdata[9]));
+      err_drop  <= err_drop_set | (err_drop & ~(status_write & wdata[10]));
     end
   end
 
@@ -257,7 +261,7 @@
     if (is_ctrl)
       read_word = {26'd0, ctrl_lane, 3'd0, ctrl_enable};
     if (is_status)
-      read_word = {22'd0, err_first, err_frame, 6'd0, run_open, idle};
+      read_word = {21'd0, err_drop, err_first, err_frame, 6'd0, run_open, idle};
     if (is_llrcfg)
       read_word = {30'd0, llrcfg_shift};
     if (is_table)
--- a/rtl/cancan_hub_input.sv
+++ b/rtl/cancan_hub_input.sv
@@ -40,7 +40,8 @@
 
   output logic        run_open,
   output logic        err_frame_set,
-  output logic        err_first_set
+  output logic        err_first_set,
+  output logic        err_drop_set
 );
 
   typedef struct packed {
@@ -116,6 +117,9 @@
 
   assign err_frame_set = accept && frame_error;
   assign err_first_set = accept && open_q && sof && in_tuser[0];
+  // A beat taken while no run is open and without its first flag is
+  // discarded (the interface, Malformed input).
+  assign err_drop_set = accept && !keep;
 
   // Register contents as seen by the scheduler and gather
   assign fifo_count = fill;
--- a/rtl/cancan_sde.sv
+++ b/rtl/cancan_sde.sv
@@ -55,6 +55,7 @@
   logic                run_open;
   logic                err_frame_set;
   logic                err_first_set;
+  logic                err_drop_set;
   logic                lt_wr;
   logic                lt_rd;
   logic [5:0]          lt_row;
@@ -171,6 +172,7 @@
     .run_open      (run_open),
     .err_frame_set (err_frame_set),
     .err_first_set (err_first_set),
+    .err_drop_set  (err_drop_set),
     .lt_wr         (lt_wr),
     .lt_rd         (lt_rd),
     .lt_row        (lt_row),
@@ -212,7 +214,8 @@
     .wr_data       (wr_data),
     .run_open      (run_open),
     .err_frame_set (err_frame_set),
-    .err_first_set (err_first_set)
+    .err_first_set (err_first_set),
+    .err_drop_set  (err_drop_set)
   );
 
   cancan_hub_pass #(
