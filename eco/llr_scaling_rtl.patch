--- a/rtl/cancan_host.sv
+++ b/rtl/cancan_host.sv
@@ -20,6 +20,7 @@
   input  logic                test_mode,
   input  logic                test_en,
   output logic                enable,
+  output logic [1:0]          llr_shift,
   output logic [255:0]        up_table,
   output logic [255:0]        lo_table,
   output logic [511:0]        bl_table,
@@ -83,6 +84,7 @@
     .ack_rdata     (ack_rdata),
     .ack_error     (ack_error),
     .enable        (enable),
+    .llr_shift     (llr_shift),
     .up_table      (up_table),
     .lo_table      (lo_table),
     .bl_table      (bl_table),
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -74,7 +74,7 @@
   // Address phase checks
   assign accept = hsel & htrans[1] & hready;
 
-  assign mapped = haddr[12] | (haddr[12:8] == 5'b00001) | (haddr[12:3] == 10'd0);
+  assign mapped = haddr[12] | (haddr[12:8] == 5'b00001) | (haddr[12:3] == 10'd0) | (haddr[12:2] == 11'd2);
 
   assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~mapped | core_in_reset;
 
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -17,6 +17,7 @@
   output logic [31:0]         ack_rdata,
   output logic                ack_error,
   output logic                enable,
+  output logic [1:0]          llr_shift,
   output logic [255:0]        up_table,
   output logic [255:0]        lo_table,
   output logic [511:0]        bl_table,
@@ -52,17 +53,20 @@
   logic [31:0] wdata;
   logic        ctrl_enable;
   logic [1:0]  ctrl_lane;
+  logic [1:0]  llrcfg_shift;
   logic        err_frame;
   logic        err_first;
   logic        idle;
   logic        is_ctrl;
   logic        is_status;
+  logic        is_llrcfg;
   logic        is_table;
   logic        is_lt;
   logic        refuse;
   logic        table_write;
   logic        ctrl_write;
   logic        status_write;
+  logic        llrcfg_write;
   logic        lt_write;
   logic        lt_read;
   logic        lt_wr_q;
@@ -155,16 +159,18 @@
   // Decode
   assign is_ctrl = addr == 11'h000;
   assign is_status = addr == 11'h001;
+  assign is_llrcfg = addr == 11'h002;
   assign is_table = addr[10:6] == 5'b00001;
   assign is_lt = addr[10];
 
   assign idle = ~ctrl_enable & engine_empty;
 
-  assign refuse = (is_lt | (is_table & write)) & ~idle;
+  assign refuse = (is_lt | ((is_table | is_llrcfg) & write)) & ~idle;
 
   assign table_write = exec & is_table & write & idle;
   assign ctrl_write = exec & is_ctrl & write;
   assign status_write = exec & is_status & write;
+  assign llrcfg_write = exec & is_llrcfg & write & idle;
   assign lt_write = exec & is_lt & write & idle;
   assign lt_read = exec & is_lt & ~write & idle;
 
@@ -188,6 +194,16 @@
 
   assign enable = ctrl_enable;
 
+  // LLR scale
+  always_ff @(posedge clk) begin
+    if (core_rst)
+      llrcfg_shift <= 2'd0;
+    else if (llrcfg_write)
+      llrcfg_shift <= wdata[1:0];
+  end
+
+  assign llr_shift = llrcfg_shift;
+
   // Tables
   cancan_host_tables u_tables (
     .clk         (clk),
@@ -242,6 +258,8 @@
       read_word = {26'd0, ctrl_lane, 3'd0, ctrl_enable};
     if (is_status)
       read_word = {22'd0, err_first, err_frame, 6'd0, run_open, idle};
+    if (is_llrcfg)
+      read_word = {30'd0, llrcfg_shift};
     if (is_table)
       read_word = table_rdata;
   end
--- a/rtl/cancan_lane.sv
+++ b/rtl/cancan_lane.sv
@@ -18,6 +18,7 @@
   input  logic [15:0]  front_nl,
   input  logic [1:0]   front_set,
   input  logic [191:0] prior_table,
+  input  logic [1:0]   llr_shift,
 
   input  logic         cfg_wr,
   input  logic         cfg_rd,
@@ -215,6 +216,7 @@
     .test_en       (test_en),
     .group_enable  (group_enable),
     .result_enable (result_enable),
+    .llr_shift     (llr_shift),
     .state_min     (state_min),
     .llr           (result)
   );
--- a/rtl/cancan_lane_llr.sv
+++ b/rtl/cancan_lane_llr.sv
@@ -5,6 +5,7 @@
   input  logic        test_en,
   input  logic        group_enable,
   input  logic        result_enable,
+  input  logic [1:0]  llr_shift,
   input  logic [47:0] state_min,
   output logic [11:0] llr
 );
@@ -33,14 +34,19 @@
     return fourth;
   endfunction
 
-  function automatic logic [3:0] saturate(input logic [5:0] one, input logic [5:0] zero);
-    logic signed [6:0] difference;
-    difference = signed'({1'b0, one}) - signed'({1'b0, zero});
-    if (difference > 7'sd7)
-      return 4'sd7;
-    if (difference < -7'sd7)
-      return -4'sd7;
-    return difference[3:0];
+  // The magnitude is shifted and then saturated, so the scale is symmetric
+  // about zero. Both differences are formed side by side, so no negation
+  // follows the subtraction on the long path.
+  function automatic logic [3:0] saturate(input logic [5:0] one, input logic [5:0] zero, input logic [1:0] shift);
+    logic       positive;
+    logic [5:0] magnitude;
+    logic [5:0] scaled;
+    logic [2:0] limited;
+    positive = one >= zero;
+    magnitude = positive ? one - zero : zero - one;
+    scaled = magnitude >> shift;
+    limited = (scaled > 6'd7) ? 3'd7 : scaled[2:0];
+    return positive ? {1'b0, limited} : 4'(-{1'b0, limited});
   endfunction
 
   logic [5:0] state [8];
@@ -58,6 +64,7 @@
   logic [5:0] upper_zero_q;
   logic       group_clk;
   logic       result_clk;
+  logic [1:0] shift_copy;
 
   for (genvar index = 0; index < 8; index++) begin : g_state
     assign state[index] = state_min[6*index +: 6];
@@ -91,6 +98,14 @@
     upper_zero_q <= upper_zero;
   end
 
+  // Shift copy
+  // LLRCFG is written only while the engine is idle, and the copy beside
+  // the LLR logic takes it on every edge, so the long wire from the host is
+  // an ordinary one-cycle path.
+  always_ff @(posedge clk) begin
+    shift_copy <= llr_shift;
+  end
+
   // Result register
   cancan_clock_gate u_result_gate (
     .clk     (clk),
@@ -101,9 +116,9 @@
   );
 
   always_ff @(posedge result_clk) begin
-    llr[11:8] <= saturate(upper_one_q, upper_zero_q);
-    llr[7:4] <= saturate(middle_one_q, middle_zero_q);
-    llr[3:0] <= saturate(lower_one_q, lower_zero_q);
+    llr[11:8] <= saturate(upper_one_q, upper_zero_q, shift_copy);
+    llr[7:4] <= saturate(middle_one_q, middle_zero_q, shift_copy);
+    llr[3:0] <= saturate(lower_one_q, lower_zero_q, shift_copy);
   end
 
 endmodule
--- a/rtl/cancan_sde.sv
+++ b/rtl/cancan_sde.sv
@@ -46,6 +46,7 @@
 
   // Configuration
   logic                enable;
+  logic [1:0]          llr_shift;
   logic [255:0]        up_table;
   logic [255:0]        lo_table;
   logic [511:0]        bl_table;
@@ -161,6 +162,7 @@
     .test_mode     (scan_mode),
     .test_en       (scan_en),
     .enable        (enable),
+    .llr_shift     (llr_shift),
     .up_table      (up_table),
     .lo_table      (lo_table),
     .bl_table      (bl_table),
@@ -333,6 +335,7 @@
       .front_nl    (front_nl[16*l +: 16]),
       .front_set   (front_set[2*l +: 2]),
       .prior_table (prior_table),
+      .llr_shift   (llr_shift),
       .cfg_wr      (lt_wr),
       .cfg_rd      (lt_rd),
       .cfg_row     (lt_row),
