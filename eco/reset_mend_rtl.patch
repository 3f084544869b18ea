--- a/rtl/cancan_host.sv
+++ b/rtl/cancan_host.sv
@@ -42,6 +42,7 @@
   logic        req;
   logic [10:0] req_addr;
   logic        req_write;
+  logic        req_unlock;
   logic [31:0] req_wdata;
   logic        ack;
   logic [31:0] ack_rdata;
@@ -65,6 +66,7 @@
     .req       (req),
     .req_addr  (req_addr),
     .req_write (req_write),
+    .req_unlock (req_unlock),
     .req_wdata (req_wdata),
     .ack       (ack),
     .ack_rdata (ack_rdata),
@@ -80,6 +82,7 @@
     .req           (req),
     .req_addr      (req_addr),
     .req_write     (req_write),
+    .req_unlock    (req_unlock),
     .req_wdata     (req_wdata),
     .ack           (ack),
     .ack_rdata     (ack_rdata),
--- a/rtl/cancan_host_ahb.sv
+++ b/rtl/cancan_host_ahb.sv
@@ -4,6 +4,8 @@
 // address, write flag and write data held in registers while req is up. The
 // data phase ends OKAY when ack returns a good response, and otherwise with a
 // two-cycle ERROR, as it also does while the core domain is seen in reset.
+// After each reset of either side, an access is preceded by an unlock
+// request, without which the core answers every request with an error.
 module cancan_host_ahb (
   input  logic        hclk,
   input  logic        hresetn,
@@ -22,6 +24,7 @@
   output logic        req,
   output logic [10:0] req_addr,
   output logic        req_write,
+  output logic        req_unlock,
   output logic [31:0] req_wdata,
   input  logic        ack,
   input  logic [31:0] ack_rdata,
@@ -34,14 +37,20 @@
     WAIT,
     DONE,
     ERROR_FIRST,
-    ERROR_LAST
+    ERROR_LAST,
+    UNLOCK,
+    UNLOCK_WAIT
   } state_t;
 
   state_t      state;
   logic        slave_rst;
+  logic        core_reset;
   logic        core_in_reset;
+  logic        unlock_due;
   logic        ack_seen;
   logic        early;
+  logic        early_next;
+  logic        early_n;
   logic        accept;
   logic        take;
   logic        refuse;
@@ -58,11 +67,20 @@
     .rst       (slave_rst)
   );
 
+  // The reset synchronizer catches every rst_n pulse, however short. Its
+  // output asserts asynchronously, so the slave uses it only through a
+  // second synchronizer, and every flop below sees one hclk signal.
   cancan_reset_sync u_core_reset (
     .clk       (hclk),
     .rst_n     (rst_n),
     .test_mode (test_mode),
-    .rst       (core_in_reset)
+    .rst       (core_reset)
+  );
+
+  cancan_sync u_core_sync (
+    .clk (hclk),
+    .d   (core_reset),
+    .q   (core_in_reset)
   );
 
   cancan_sync u_ack_sync (
@@ -82,22 +100,41 @@
 
   // An address phase accepted while the slave is still leaving reset is
   // recorded here and answered with ERROR once the slave runs. The flop is
-  // cleared by the raw hresetn, which the fabric releases synchronously to
-  // hclk, because the synchronized reset would still hide the access.
-  always_ff @(posedge hclk) begin
-    if (!hresetn)
-      early <= 1'b0;
-    else if (slave_rst & accept)
-      early <= 1'b1;
+  // cleared asynchronously by the raw hresetn, so hreadyout is 1 from the
+  // instant hresetn falls, and the fabric releases hresetn synchronously to
+  // hclk. It holds the complement, so that it powers up cleared.
+  always_comb begin
+    early_next = early;
+    if (slave_rst & accept)
+      early_next = 1'b1;
     else if (~slave_rst)
-      early <= 1'b0;
+      early_next = 1'b0;
+  end
+
+  DFFASRHQNx1_ASAP7_75t_R u_early (
+    .CLK    (hclk),
+    .D      (early_next),
+    .SETN   (1'b1),
+    .RESETN (hresetn),
+    .QN     (early_n)
+  );
+
+  assign early = ~early_n;
+
+  // Unlock owed to the core after a reset of either side
+  always_ff @(posedge hclk) begin
+    if (slave_rst | core_in_reset)
+      unlock_due <= 1'b1;
+    else if (state == UNLOCK_WAIT & ack_seen)
+      unlock_due <= 1'b0;
   end
 
   // Transfer state
   always_ff @(posedge hclk) begin
     if (slave_rst) begin
-      state <= IDLE;
-      req   <= 1'b0;
+      state      <= IDLE;
+      req        <= 1'b0;
+      req_unlock <= 1'b0;
     end else begin
       case (state)
         IDLE: begin
@@ -105,10 +142,34 @@
             state <= ERROR_LAST;
           else if (take & refuse)
             state <= ERROR_FIRST;
+          else if (take & unlock_due)
+            state <= UNLOCK;
           else if (take)
             state <= ISSUE;
         end
 
+        // The unlock is a request of its own, made ahead of the access that
+        // follows a reset. The core makes no access for it.
+        UNLOCK: begin
+          if (core_in_reset) begin
+            state <= ERROR_FIRST;
+          end else if (~ack_seen) begin
+            state      <= UNLOCK_WAIT;
+            req        <= 1'b1;
+            req_unlock <= 1'b1;
+          end
+        end
+
+        UNLOCK_WAIT: begin
+          if (core_in_reset) begin
+            state <= ERROR_FIRST;
+            req   <= 1'b0;
+          end else if (ack_seen) begin
+            state <= ISSUE;
+            req   <= 1'b0;
+          end
+        end
+
         // A new req waits for the previous ack to fall. After a reset of
         // either side the core may still answer the dropped request, and
         // that ack must not be taken for this one.
@@ -116,8 +177,9 @@
           if (core_in_reset) begin
             state <= ERROR_FIRST;
           end else if (~ack_seen) begin
-            state <= WAIT;
-            req   <= 1'b1;
+            state      <= WAIT;
+            req        <= 1'b1;
+            req_unlock <= 1'b0;
           end
         end
 
@@ -139,6 +201,8 @@
             state <= ERROR_FIRST;
           else if (take & refuse)
             state <= ERROR_FIRST;
+          else if (take & unlock_due)
+            state <= UNLOCK;
           else if (take)
             state <= ISSUE;
           else
@@ -152,6 +216,8 @@
         ERROR_LAST: begin
           if (take & refuse)
             state <= ERROR_FIRST;
+          else if (take & unlock_due)
+            state <= UNLOCK;
           else if (take)
             state <= ISSUE;
           else
--- a/rtl/cancan_host_regs.sv
+++ b/rtl/cancan_host_regs.sv
@@ -2,7 +2,9 @@
 // copies the held address and data into clk registers, and the access is made
 // from those copies in the next cycle, where the idle test and any table write
 // fall on the same edge. Read data and response are registered and held
-// behind ack, which falls once req is seen low.
+// behind ack, which falls once req is seen low. A core reset locks the
+// interface: until the slave's unlock request arrives, every access is
+// answered with an error and not made.
 module cancan_host_regs #(
   parameter int LANES = 3
 ) (
@@ -12,6 +14,7 @@
   input  logic                req,
   input  logic [10:0]         req_addr,
   input  logic                req_write,
+  input  logic                req_unlock,
   input  logic [31:0]         req_wdata,
   output logic                ack,
   output logic [31:0]         ack_rdata,
@@ -46,6 +49,8 @@
   state_t      state;
   logic        req_seen;
   logic        fresh;
+  logic        locked;
+  logic        unlock;
   logic        start;
   logic        dropped;
   logic        exec;
@@ -87,26 +92,35 @@
 
   // Handshake
   // fresh is cleared by reset, so a req that is still high when the core
-  // leaves reset is not taken as a new access. Only a req seen low first
-  // counts. A req that falls during an access (the fabric side was reset)
-  // sets fresh again, and the access then ends without ack.
-  assign start = state == IDLE & req_seen & fresh;
+  // leaves reset is not made as a new access. While locked it is answered,
+  // with an error, so the slave never waits on it. A req that falls during
+  // an access (the fabric side was reset) sets fresh again, and the access
+  // then ends without ack.
+  assign start = state == IDLE & req_seen & (fresh | locked);
 
   assign dropped = fresh | ~req_seen;
 
-  assign exec = state == EXEC & ~core_rst;
+  // A request that the slave made before it saw the reset reaches the core
+  // while it is locked, so it is answered with an error and not made. exec
+  // takes no term of the reset itself, because it opens the table words'
+  // clock gates.
+  assign exec = state == EXEC & ~locked & ~unlock;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
-      state <= IDLE;
-      ack   <= 1'b0;
-      fresh <= 1'b0;
+      state  <= IDLE;
+      ack    <= 1'b0;
+      fresh  <= 1'b0;
+      locked <= 1'b1;
     end else begin
       if (start)
         fresh <= 1'b0;
       else if (~req_seen)
         fresh <= 1'b1;
 
+      if (state == EXEC & unlock)
+        locked <= 1'b0;
+
       case (state)
         IDLE: begin
           if (start)
@@ -152,9 +166,10 @@
   // Request copy
   always_ff @(posedge clk) begin
     if (start) begin
-      addr  <= req_addr;
-      write <= req_write;
-      wdata <= req_wdata;
+      addr   <= req_addr;
+      write  <= req_write;
+      unlock <= req_unlock;
+      wdata  <= req_wdata;
     end
   end
 
@@ -233,10 +248,10 @@
     end
   end
 
-  // The strobes are masked by the reset, which asserts at once, so that no
-  // lane write or read starts after the core has entered reset.
-  assign lt_wr = lt_wr_q & ~core_rst;
-  assign lt_rd = lt_rd_q & ~core_rst;
+  // The strobes feed the lanes' SRAM clock gates, so they take the reset
+  // only on an edge.
+  assign lt_wr = lt_wr_q;
+  assign lt_rd = lt_rd_q;
   assign lt_row = addr[9:4];
   assign lt_word = addr[3:0];
   assign lt_wdata = wdata;
@@ -272,6 +287,9 @@
     if (exec) begin
       ack_rdata <= read_word;
       ack_error <= refuse;
+    end else if (state == EXEC) begin
+      ack_rdata <= 32'd0;
+      ack_error <= ~unlock;
     end else if (state == LT_WAIT & lane_rvalid) begin
       ack_rdata <= lane_rdata;
       ack_error <= 1'b0;
--- a/rtl/cancan_lane.sv
+++ b/rtl/cancan_lane.sv
@@ -165,8 +165,11 @@
   );
 
   // SRAM requests
-  assign lo_enable = ~rst & (read_enable | lo_access);
-  assign hi_enable = ~rst & (read_enable | hi_access);
+  // The enables take no term of the reset, which asserts at any point of the
+  // cycle. Their sources are cleared by it on the next edge, so a reset never
+  // clocks a macro with a short pulse.
+  assign lo_enable = read_enable | lo_access;
+  assign hi_enable = read_enable | hi_access;
   assign sram_row = (lo_access | hi_access) ? config_row : transport_row;
 
   // States 0 to 3
