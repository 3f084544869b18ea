Tests: coregates
lt_rd is masked by the raw core reset.
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -251,7 +251,7 @@
   // The strobes feed the lanes' SRAM clock gates, so they take the reset
   // only on an edge.
   assign lt_wr = lt_wr_q;
-  assign lt_rd = lt_rd_q;
+  assign lt_rd = lt_rd_q & ~core_rst;
   assign lt_row = addr[9:4];
   assign lt_word = addr[3:0];
   assign lt_wdata = wdata;
