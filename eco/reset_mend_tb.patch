--- a/tb/cancan_sde_tb.sv
+++ b/tb/cancan_sde_tb.sv
@@ -1,6 +1,11 @@
 `timescale 1ns/1ps
 // Self-checking top-level testbench of cancan_sde
-module cancan_sde_tb;
+
+// LANES is the engine's lane count. The probe bench sets it and the
+// engine's own to 2.
+module cancan_sde_tb #(
+  parameter int LANES = 3
+);
   import cancan_sde_model_pkg::*;
 
   localparam int LATENCY_LIMIT = 18;
@@ -204,6 +209,8 @@
   bit    bus_data_write = 1'b0;
   bit    bus_error_first = 1'b0;
   int    fabric_release_edges = 0;
+  int    bus_wait_limit = 400;
+  bit    reset_from_start = 1'b0;
 
   // Failure report, with the first ones printed in full
   function automatic void fail(string message);
@@ -452,6 +459,72 @@
     end
   end
 
+  // Reset timing monitors
+  // The monitors sample 1 ps after each edge, once the flops and the
+  // synchronizer cells have settled, and compare with the values just
+  // before the next edge. In zero-delay simulation a value that differs has
+  // changed between the edges. They wait on the clocks and resets only: a
+  // process that waits on the DUT's outputs moved the bench's own sampling
+  // of the bus past the edge in Verilator.
+  logic [33:0] bus_after_edge;
+  bit          bus_after_valid = 1'b0;
+  bit          hresetn_fell = 1'b0;
+
+  task automatic check_fabric_idle(string when);
+    if ((armed || reset_from_start) && hresetn === 1'b0
+        && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0))
+      fail($sformatf("hreadyout %b hresp %b hrdata %h %s", hreadyout, hresp, hrdata, when));
+  endtask
+
+  // hclk outputs change only on a rising hclk edge or where hresetn falls
+  always @(posedge hclk) begin : bus_timing_monitor
+    if (bus_after_valid && !hresetn_fell && {hreadyout, hresp, hrdata} !== bus_after_edge)
+      fail($sformatf("hreadyout, hresp, hrdata changed between hclk edges from %h to %h", bus_after_edge,
+                     {hreadyout, hresp, hrdata}));
+    #0.001;
+    bus_after_edge = {hreadyout, hresp, hrdata};
+    bus_after_valid = 1'b1;
+    hresetn_fell = 1'b0;
+    check_fabric_idle("after an hclk edge in fabric reset");
+  end
+
+  // The idle response holds from the instant hresetn falls, and through
+  // core resets while it is low
+  always @(negedge hresetn) begin : fabric_fall_monitor
+    hresetn_fell = 1'b1;
+    #0.001;
+    check_fabric_idle("just after hresetn fell");
+  end
+
+  always @(rst_n) begin : fabric_core_monitor
+    #0.001;
+    check_fabric_idle("after rst_n changed in fabric reset");
+  end
+
+  // Nets inside the engine, which only the probe bench drives
+  logic probe_req;
+  logic probe_lt_wr;
+  logic probe_lt_rd;
+  logic probe_lo_ce;
+  logic probe_hi_ce;
+  logic probe_table_gate;
+  logic split_force = 1'b0;
+  logic split_value = 1'b0;
+
+  // The reset tests assert both resets from time 0, and hreadyout must be 1
+  // from the start
+  initial begin : reset_start
+    string name;
+    if ($value$plusargs("test=%s", name) && (name == "resetedges" || name == "fabricedge" || name == "fabricreset")) begin
+      rst_n = 1'b0;
+      hresetn = 1'b0;
+      reset_from_start = 1'b1;
+      #0.001;
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail($sformatf("hreadyout %b hresp %b at power-up with hresetn low", hreadyout, hresp));
+    end
+  end
+
   // Bus master
   function automatic access_t make_access(int address, bit write, logic [31:0] data, logic [2:0] size = 3'b010);
     access_t access;
@@ -512,8 +585,9 @@
       end
       if (!hready) begin
         wait_cycles++;
-        if (wait_cycles > 400) begin
-          fail($sformatf("bus access to %h never ended", bus_list[data_index].address));
+        if (wait_cycles > bus_wait_limit) begin
+          fail($sformatf("bus access to %h never ended, hready low for %0d hclk cycles", bus_list[data_index].address,
+                         bus_wait_limit));
           finish_bench();
         end
         continue;
@@ -2200,6 +2274,555 @@
       drop_cross();
   endtask
 
+  // Reset edges (resetedges) and the core reset window (resetwindow)
+  // Bus accesses here must end within 100 hclk cycles. A check 1 ps after an
+  // edge sees the values that the edge left.
+  localparam int RESET_WAIT_LIMIT = 100;
+  localparam realtime SETTLE_DELAY = 0.001;
+  localparam realtime HCLK_PERIOD = 2.0;
+
+  // Expected read value of a register or table word after a write of data
+  function automatic logic [31:0] register_value(int address, logic [31:0] data);
+    case (address)
+      ADDR_CTRL: return data & 32'h0000_0031;
+      ADDR_LLRCFG: return data & 32'h0000_0003;
+      default: return data;
+    endcase
+  endfunction
+
+  task automatic read_expect(int address, logic [31:0] wanted, string what);
+    logic [31:0] data;
+    served_read(address, data);
+    if (data !== wanted)
+      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, wanted));
+  endtask
+
+  // Reads count words from address in one burst and compares them with the model
+  task automatic compare_words(int address, int count, string what);
+    bus_list.delete();
+    for (int i = 0; i < count; i++)
+      bus_list.push_back(make_access(address + 4 * i, 1'b0, '0));
+    bus_call(1'b1);
+    foreach (bus_list[i])
+      if (bus_list[i].response != OKAY)
+        fail($sformatf("%s: read of %h ended %s", what, bus_list[i].address, response_name(bus_list[i].response)));
+      else if (bus_list[i].rdata !== model.read_word(bus_list[i].address))
+        fail($sformatf("%s: read of %h gave %h, expected %h", what, bus_list[i].address, bus_list[i].rdata,
+                       model.read_word(bus_list[i].address)));
+  endtask
+
+  task automatic compare_small_tables(string what);
+    compare_words(ADDR_UP, 8, what);
+    compare_words(ADDR_LO, 8, what);
+    compare_words(ADDR_BL, 16, what);
+    compare_words(ADDR_PR, 32, what);
+  endtask
+
+  task automatic compare_lt_rows(int first_row, int rows, string what);
+    for (int lane = 0; lane < LANES; lane++) begin
+      add_step(ADDR_CTRL, 1'b1, 32'(lane << 4), OKAY, what);
+      run_steps();
+      for (int r = first_row; r < first_row + rows; r++)
+        compare_words(ADDR_LT + 64 * r, 16, $sformatf("%s, lane %0d", what, lane));
+    end
+    add_step(ADDR_CTRL, 1'b1, 32'h0, OKAY, what);
+    run_steps();
+  endtask
+
+  // Core reset released, then CTRL and LLRCFG read 0 once served
+  task automatic core_release_and_check(string what);
+    cycles(20);
+    release_core_reset();
+    read_expect(ADDR_CTRL, 32'h0, what);
+    read_expect(ADDR_LLRCFG, 32'h0, what);
+  endtask
+
+  // hresetn rises just after an hclk edge, the first or second edge after it
+  // takes an LLRCFG write, and hresetn falls again 300 ps later for three
+  // cycles. The slave drives hreadyout 1 from the fall.
+  task automatic fabric_fall_after_early(int edge_index);
+    logic [31:0] data;
+    add_step(ADDR_LLRCFG, 1'b1, 32'h1, OKAY, "LLRCFG before the fabric reset");
+    run_steps();
+    assert_fabric_reset();
+
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    if (edge_index == 2) begin
+      @(posedge hclk);
+      #(DRIVE_DELAY);
+    end
+    hsel = 1'b1;
+    haddr = 13'(ADDR_LLRCFG);
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    hsize = 3'b010;
+    hburst = 3'b000;
+    @(posedge hclk);
+    if (hready !== 1'b1)
+      fail($sformatf("address phase at edge %0d after the release not taken", edge_index));
+    #(DRIVE_DELAY);
+    hwdata = 32'h3;
+    drive_idle();
+    #(0.3 - DRIVE_DELAY);
+    hresetn = 1'b0;
+    #(SETTLE_DELAY);
+    if (hreadyout !== 1'b1 || hresp !== 1'b0)
+      fail($sformatf("hreadyout %b hresp %b just after hresetn fell, address phase at edge %0d",
+                     hreadyout, hresp, edge_index));
+    repeat (3) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+
+    // The access was dropped, and only one that crossed may have taken effect
+    served_read(ADDR_LLRCFG, data);
+    $display("fabricedge: address phase at edge %0d, LLRCFG then reads %h", edge_index, data);
+    if (data !== 32'h1 && data !== 32'h3)
+      fail($sformatf("LLRCFG reads %h after a write dropped by fabric reset", data));
+  endtask
+
+  // rst_n falls 1 ns into the last cycle of a data phase. hreadyout, hresp
+  // and hrdata hold until the hclk edge that ends it OKAY. data is the write
+  // data or what the read returns.
+  task automatic core_fall_in_okay(int address, bit write, logic [31:0] data);
+    int response;
+    logic [31:0] rdata;
+    logic [33:0] held;
+    string what;
+    what = $sformatf("coreedge, %s of %h", write ? "write" : "read", address);
+    fork
+      single_access(address, write, write ? data : 32'h0, 3'b010, response, rdata);
+      begin
+        wait (bus_data_phase);
+        do begin
+          @(posedge hclk);
+          #(SETTLE_DELAY);
+        end while (hreadyout !== 1'b1);
+        held = {hreadyout, hresp, hrdata};
+        #(HCLK_PERIOD / 2 - SETTLE_DELAY);
+        rst_n = 1'b0;
+        #(SETTLE_DELAY);
+        if ({hreadyout, hresp, hrdata} !== held)
+          fail($sformatf("%s: hreadyout, hresp, hrdata went from %h to %h as rst_n fell", what, held,
+                         {hreadyout, hresp, hrdata}));
+        #(HCLK_PERIOD / 2 - 10 * SETTLE_DELAY);
+        if ({hreadyout, hresp, hrdata} !== held)
+          fail($sformatf("%s: hreadyout, hresp, hrdata went from %h to %h before the next hclk edge", what, held,
+                         {hreadyout, hresp, hrdata}));
+      end
+    join
+    model.core_reset();
+    if (response != OKAY)
+      fail($sformatf("%s: ended %s after its OKAY cycle had begun", what, response_name(response)));
+    else if (!write && rdata !== data)
+      fail($sformatf("%s: read gave %h, expected %h", what, rdata, data));
+
+    // The OKAY cycle begins only once the core has answered, so a table
+    // write stands whatever the response
+    if (write && is_table_address(address))
+      model.write_word(address, data);
+    core_release_and_check(what);
+    if (is_table_address(address))
+      compare_words(address, 1, what);
+  endtask
+
+  // A STATUS read waits with req 1, and rst_n falls 5 ps before an hclk
+  // edge, one or two edges (edges) after the one that raised req. Just after
+  // that edge req is forced back to its value before the edge, as if its
+  // flop had taken the old view of the reset while the state flops took the
+  // new one.
+  task automatic core_split_in_wait(int edges);
+    int response;
+    logic [31:0] rdata;
+    logic req_before;
+    add_step(ADDR_LLRCFG, 1'b1, 32'h1, OKAY, "LLRCFG before the split");
+    run_steps();
+    fork
+      single_access(ADDR_STATUS, 1'b0, '0, 3'b010, response, rdata);
+      begin
+        wait (probe_req === 1'b1);
+        #(HCLK_PERIOD * edges - 5 * SETTLE_DELAY);
+        req_before = probe_req;
+        rst_n = 1'b0;
+        @(posedge hclk);
+        #(SETTLE_DELAY);
+        split_value = req_before;
+        split_force = 1'b1;
+        #(SETTLE_DELAY);
+        split_force = 1'b0;
+      end
+    join
+    model.core_reset();
+    if (response != ERROR)
+      fail($sformatf("coresplit: STATUS read waiting at core reset ended %s", response_name(response)));
+    repeat (4) @(posedge hclk);
+    #(HCLK_PERIOD * 0.35);
+    rst_n = 1'b1;
+
+    // The next accesses are answered and behave as after any core reset
+    read_expect(ADDR_CTRL, 32'h0, "coresplit");
+    read_expect(ADDR_LLRCFG, 32'h0, "coresplit");
+    add_step(ADDR_LLRCFG, 1'b1, 32'h2, OKAY, "coresplit, LLRCFG write");
+    add_step(ADDR_LLRCFG, 1'b0, 32'h2, OKAY, "coresplit, LLRCFG read-back");
+    run_steps();
+    $display("coresplit: req split %0d edges after it rose, the next accesses were answered", edges);
+  endtask
+
+  // rst_n falls phase of a clk period after an edge, in a cycle in which
+  // lane 0 reads both SRAMs while a transfer is out
+  task automatic core_fall_in_traffic(real phase);
+    int first_beat;
+    string what;
+    what = $sformatf("coregates, core reset in traffic at %0.2f of a cycle", phase);
+    add_step(ADDR_CTRL, 1'b1, 32'h1, OKAY, what);
+    run_steps();
+    first_beat = beats.size();
+    queue_run(3);
+    forever begin
+      @(posedge clk);
+      #(period_ns * phase);
+      if (accepted_count > first_beat + 300 && out_tvalid === 1'b1
+          && probe_lo_ce === 1'b1
+          && probe_hi_ce === 1'b1)
+        break;
+    end
+    rst_n = 1'b0;
+    model.core_reset();
+    refeed_pending();
+    core_release_and_check(what);
+    compare_small_tables(what);
+
+    // The rest of the broken run is discarded
+    add_step(ADDR_CTRL, 1'b1, 32'h1, OKAY, what);
+    run_steps();
+    wait_done();
+    add_step(ADDR_CTRL, 1'b1, 32'h0, OKAY, what);
+    add_step(ADDR_STATUS, 1'b1, 32'h0000_0700, OKAY, what);
+    run_steps();
+    model.write_status(32'h0000_0700);
+    idle_wait(what);
+  endtask
+
+  // rst_n falls phase of a clk period into the cycle in which a table word's
+  // gate is enabled for a write while idle
+  task automatic core_fall_in_table_write(int address, real phase);
+    int response;
+    logic [31:0] rdata;
+    logic [31:0] old_value;
+    logic [31:0] new_word;
+    logic [31:0] new_value;
+    logic [31:0] data;
+    string what;
+    what = $sformatf("coregates, table write to %h at %0.2f of a cycle", address, phase);
+    old_value = model.read_word(address);
+    new_word = ~old_value;
+    model.write_word(address, new_word);
+    new_value = model.read_word(address);
+    model.write_word(address, old_value);
+    fork
+      single_access(address, 1'b1, new_word, 3'b010, response, rdata);
+      begin
+        wait (probe_table_gate === 1'b1);
+        #(period_ns * phase);
+        rst_n = 1'b0;
+      end
+    join
+    model.core_reset();
+    core_release_and_check(what);
+
+    // The write may stand, since the core had made it, but only OKAY if it did
+    served_read(address, data);
+    if (data === new_value) begin
+      model.write_word(address, new_word);
+      $display("%s: %s, the write stands", what, response_name(response));
+    end else begin
+      if (data !== old_value)
+        fail($sformatf("%s: word reads %h, neither %h nor %h", what, data, old_value, new_value));
+      else if (response == OKAY)
+        fail($sformatf("%s: ended OKAY but the word kept %h", what, data));
+      $display("%s: %s, the word kept its value", what, response_name(response));
+    end
+    compare_small_tables(what);
+  endtask
+
+  // Words 0 to 6 of a half row are staged, and rst_n falls phase of a clk
+  // period into a cycle of the write of word 7: the cycle with lt_wr high
+  // (target 0) or the one with the half's SRAM enabled for the row write
+  // (target 1)
+  task automatic core_fall_in_lt_write(int row, int half, int target, real phase);
+    int response;
+    logic [31:0] rdata;
+    logic [31:0] words [8];
+    logic [31:0] old_words [8];
+    int base;
+    int stood;
+    int kept;
+    string what;
+    what = $sformatf("coregates, LT row %0d half %0d, reset at %0.2f of the %s cycle", row, half, phase,
+                     (target == 0) ? "lt_wr" : "SRAM write");
+    base = ADDR_LT + 64 * row + 32 * half;
+    bus_list.delete();
+    for (int k = 0; k < 8; k++) begin
+      old_words[k] = model.lt_word[row][8 * half + k];
+      words[k] = traffic_random.next();
+      if (k < 7)
+        bus_list.push_back(make_access(base + 4 * k, 1'b1, words[k]));
+    end
+    bus_call(1'b1);
+    foreach (bus_list[i])
+      if (bus_list[i].response != OKAY)
+        fail($sformatf("%s: staging write to %h ended %s", what, bus_list[i].address,
+                       response_name(bus_list[i].response)));
+
+    fork
+      single_access(base + 28, 1'b1, words[7], 3'b010, response, rdata);
+      begin
+        if (target == 0)
+          wait (probe_lt_wr === 1'b1);
+        else if (half == 0)
+          wait (probe_lo_ce === 1'b1);
+        else
+          wait (probe_hi_ce === 1'b1);
+        #(period_ns * phase);
+        rst_n = 1'b0;
+      end
+    join
+    model.core_reset();
+    core_release_and_check(what);
+
+    // Each lane holds the old half row or, if the core had made the write, the new one
+    stood = 0;
+    kept = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      add_step(ADDR_CTRL, 1'b1, 32'(lane << 4), OKAY, what);
+      run_steps();
+      bus_list.delete();
+      for (int k = 0; k < 8; k++)
+        bus_list.push_back(make_access(base + 4 * k, 1'b0, '0));
+      bus_call(1'b1);
+      if (bus_list.size() == 8 && bus_list[0].rdata === words[0]) begin
+        stood++;
+        for (int k = 0; k < 8; k++)
+          if (bus_list[k].response != OKAY || bus_list[k].rdata !== words[k])
+            fail($sformatf("%s, lane %0d: word %0d reads %h, expected %h of the new row", what, lane, k,
+                           bus_list[k].rdata, words[k]));
+      end else begin
+        kept++;
+        for (int k = 0; k < 8; k++)
+          if (bus_list[k].response != OKAY || bus_list[k].rdata !== old_words[k])
+            fail($sformatf("%s, lane %0d: word %0d reads %h, expected %h of the old row", what, lane, k,
+                           bus_list[k].rdata, old_words[k]));
+      end
+    end
+    add_step(ADDR_CTRL, 1'b1, 32'h0, OKAY, what);
+    run_steps();
+    if (stood != 0 && kept != 0)
+      fail($sformatf("%s: %0d lanes took the write and %0d did not", what, stood, kept));
+    if (response == OKAY && stood == 0)
+      fail($sformatf("%s: ended OKAY but no lane took the write", what));
+    $display("%s: %s, %s", what, response_name(response), (stood != 0) ? "the write stands" : "the row kept its value");
+
+    // The model takes the row only where it stands
+    for (int k = 0; k < 8; k++)
+      model.write_word(base + 4 * k, (stood != 0) ? words[k] : old_words[k]);
+    compare_small_tables(what);
+  endtask
+
+  // rst_n falls phase of a clk period into the cycle with lt_rd high
+  task automatic core_fall_in_lt_read(int row, int word, real phase);
+    int response;
+    logic [31:0] rdata;
+    string what;
+    what = $sformatf("coregates, LT read of row %0d word %0d, reset at %0.2f of the lt_rd cycle", row, word, phase);
+    fork
+      single_access(ADDR_LT + 64 * row + 4 * word, 1'b0, '0, 3'b010, response, rdata);
+      begin
+        wait (probe_lt_rd === 1'b1);
+        #(period_ns * phase);
+        rst_n = 1'b0;
+      end
+    join
+    model.core_reset();
+    if (response == OKAY && rdata !== model.read_word(ADDR_LT + 64 * row + 4 * word))
+      fail($sformatf("%s: ended OKAY with %h, expected %h", what, rdata, model.read_word(ADDR_LT + 64 * row + 4 * word)));
+    $display("%s: %s", what, response_name(response));
+    core_release_and_check(what);
+    compare_lt_rows(row, 1, what);
+  endtask
+
+  task automatic fabric_edges();
+    fabric_fall_after_early(1);
+    fabric_fall_after_early(2);
+  endtask
+
+  task automatic core_edges();
+    logic [31:0] table_word;
+    table_word = traffic_random.next();
+    add_step(ADDR_UP + 4, 1'b1, table_word, OKAY, "coreedge, UP word");
+    run_steps();
+    model.write_word(ADDR_UP + 4, table_word);
+    core_fall_in_okay(ADDR_UP + 4, 1'b0, table_word);
+    add_step(ADDR_LLRCFG, 1'b1, 32'h2, OKAY, "coreedge, LLRCFG");
+    run_steps();
+    core_fall_in_okay(ADDR_LLRCFG, 1'b0, 32'h2);
+    core_fall_in_okay(ADDR_STATUS, 1'b0, status_word(1'b1, 1'b0, 1'b0, 1'b0));
+    core_fall_in_okay(ADDR_LLRCFG, 1'b1, 32'h1);
+    core_fall_in_okay(ADDR_CTRL, 1'b1, 32'h20);
+    core_fall_in_okay(ADDR_UP + 8, 1'b1, ~table_word);
+  endtask
+
+  task automatic core_gates();
+    if (!tables_loaded)
+      load_scale_tables();
+    core_fall_in_traffic(0.3);
+    core_fall_in_traffic(0.75);
+    core_fall_in_table_write(ADDR_UP + 12, 0.3);
+    core_fall_in_table_write(ADDR_LO + 4, 0.75);
+    core_fall_in_table_write(ADDR_BL + 40, 0.3);
+    core_fall_in_table_write(ADDR_PR + 60, 0.75);
+    core_fall_in_lt_write(5, 0, 0, 0.3);
+    core_fall_in_lt_write(6, 1, 0, 0.75);
+    core_fall_in_lt_write(7, 0, 1, 0.75);
+    core_fall_in_lt_write(8, 1, 1, 0.3);
+    core_fall_in_lt_read(9, 3, 0.3);
+    core_fall_in_lt_read(10, 12, 0.75);
+    compare_lt_rows(0, 64, "coregates, LT after the core resets");
+  endtask
+
+  task automatic core_splits();
+    core_split_in_wait(1);
+    core_split_in_wait(2);
+  endtask
+
+  // Both domains reset off the clk edges, once the output is done, so that
+  // the edge tests start as after power-up, with the tables kept
+  task automatic both_resets();
+    wait_done();
+    @(negedge clk);
+    #0.1;
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    model.core_reset();
+    #10.0;
+    rst_n = 1'b1;
+    #1.71;
+    hresetn = 1'b1;
+    repeat (8) @(posedge hclk);
+  endtask
+
+  // resetedges runs the four parts in one run, the split last because a
+  // hang there ends the run; each also runs alone
+  task automatic run_reset_edges(string name);
+    bit all;
+    all = (name == "resetedges");
+    bus_wait_limit = RESET_WAIT_LIMIT;
+    if (all || name == "fabricedge")
+      fabric_edges();
+    if (all || name == "coreedge")
+      core_edges();
+    if (all || name == "coregates")
+      core_gates();
+    if (all || name == "coresplit")
+      core_splits();
+  endtask
+
+  // A short core reset around an LLRCFG or CTRL write. rst_n falls lead ns
+  // before the hclk edge that takes the write's address phase, and rises
+  // after two clk edges. With back_to_back a read of an UP word goes first
+  // and that edge ends it, so it must end OKAY; alone, the write is the only
+  // access for several cycles. The write must take effect exactly when it
+  // ends OKAY.
+  task automatic window_round(int address, logic [31:0] data, realtime lead, bit back_to_back, output int response);
+    int other;
+    string what;
+    what = $sformatf("resetwindow, write to %h%s, rst_n %0d ps ahead of the address phase", address,
+                     back_to_back ? " after a read" : "", int'(lead * 1000.0));
+    bus_list.delete();
+    if (back_to_back)
+      bus_list.push_back(make_access(ADDR_UP + 4, 1'b0, '0));
+    bus_list.push_back(make_access(address, 1'b1, data));
+    repeat (4) @(posedge hclk);
+    fork
+      bus_call(1'b0);
+      begin
+        if (back_to_back) begin
+          wait (bus_data_phase);
+          do begin
+            @(posedge hclk);
+            #(SETTLE_DELAY);
+          end while (hreadyout !== 1'b1);
+          #(HCLK_PERIOD - SETTLE_DELAY - lead);
+        end else begin
+          // The bus process drives the address phase after the next edge,
+          // and the edge after that takes it
+          #(2 * HCLK_PERIOD - lead);
+        end
+        rst_n = 1'b0;
+        repeat (2) @(posedge clk);
+        #(period_ns * 0.45);
+        rst_n = 1'b1;
+      end
+      begin
+        if (!back_to_back) begin
+          #(2 * HCLK_PERIOD + SETTLE_DELAY);
+          if (!bus_data_phase)
+            fail($sformatf("%s: the address phase was not taken at the edge aimed at", what));
+        end
+      end
+    join
+    model.core_reset();
+    if (back_to_back && (bus_list[0].response != OKAY || bus_list[0].rdata !== model.read_word(ADDR_UP + 4)))
+      fail($sformatf("%s: the read ended %s with %h, expected OKAY with %h", what,
+                     response_name(bus_list[0].response), bus_list[0].rdata, model.read_word(ADDR_UP + 4)));
+    response = bus_list[back_to_back ? 1 : 0].response;
+    if (response != OKAY && response != ERROR)
+      fail($sformatf("%s: ended %s", what, response_name(response)));
+    read_expect(address, (response == OKAY) ? register_value(address, data) : 32'h0,
+                $sformatf("%s, ended %s", what, response_name(response)));
+    other = (address == ADDR_LLRCFG) ? ADDR_CTRL : ADDR_LLRCFG;
+    read_expect(other, 32'h0, what);
+  endtask
+
+  task automatic run_reset_window();
+    int addresses [2];
+    logic [31:0] values [2];
+    logic [31:0] table_word;
+    int response;
+    int okay_count;
+    int first_okay;
+    int last_okay;
+    bus_wait_limit = RESET_WAIT_LIMIT;
+    table_word = traffic_random.next();
+    add_step(ADDR_UP + 4, 1'b1, table_word, OKAY, "resetwindow, UP word");
+    run_steps();
+    model.write_word(ADDR_UP + 4, table_word);
+
+    addresses = '{ADDR_LLRCFG, ADDR_CTRL};
+    values = '{32'h3, 32'h20};
+    for (int back_to_back = 0; back_to_back < 2; back_to_back++)
+      foreach (addresses[a]) begin
+        okay_count = 0;
+        first_okay = -1;
+        last_okay = -1;
+        for (int step = 1; step < 40; step++) begin
+          window_round(addresses[a], values[a], 0.05 * step, 1'(back_to_back), response);
+          if (response == OKAY) begin
+            okay_count++;
+            if (first_okay < 0)
+              first_okay = 50 * step;
+            last_okay = 50 * step;
+          end
+        end
+        if (okay_count == 0)
+          $display("resetwindow: write to %h%s ended ERROR at all 39 instants", addresses[a],
+                   (back_to_back == 1) ? " after a read" : "");
+        else
+          $display("resetwindow: write to %h%s ended OKAY at %0d of 39 instants, from %0d to %0d ps ahead",
+                   addresses[a], (back_to_back == 1) ? " after a read" : "", okay_count, first_okay, last_okay);
+      end
+  endtask
+
   // Main
   initial begin : main
     longint seed;
@@ -2226,12 +2849,23 @@
       "waitvalid": run_wait_valid();
       "single": run_single();
       "backtoback": run_back_to_back();
-      "corereset": run_core_reset();
-      "fabricreset": run_fabric_reset();
+      "corereset": begin
+        run_core_reset();
+        both_resets();
+        run_reset_edges("coreedge");
+        run_reset_window();
+      end
+      "fabricreset": begin
+        run_fabric_reset();
+        both_resets();
+        run_reset_edges("fabricedge");
+      end
       "busy": run_busy();
       "tables": run_tables();
       "llraccess", "llrscale", "llrreset", "llrcfg": run_llr_parts(test_name);
       "malformed", "discard", "dropflag", "dropcross": run_discard_parts(test_name);
+      "resetedges", "fabricedge", "coreedge", "coregates", "coresplit": run_reset_edges(test_name);
+      "resetwindow": run_reset_window();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- /dev/null
+++ b/tb/cancan_sde_probe_tb.sv
@@ -0,0 +1,103 @@
+`timescale 1ns/1ps
+// Probe bench: the main bench with monitors and forces on nets inside the
+// engine, for the reset tests that need them. PROBE_LANES sets the lane count.
+`ifndef PROBE_LANES
+`define PROBE_LANES 3
+`endif
+
+module cancan_sde_probe_tb;
+  localparam int PROBE_LANES = `PROBE_LANES;
+
+  cancan_sde_tb #(
+    .LANES (PROBE_LANES)
+  ) tb ();
+
+  defparam tb.dut.LANES = PROBE_LANES;
+
+  // Nets that the main bench waits on
+  always @* begin
+    tb.probe_req = tb.dut.u_host.u_ahb.req;
+    tb.probe_lt_wr = tb.dut.lt_wr;
+    tb.probe_lt_rd = tb.dut.lt_rd;
+    tb.probe_lo_ce = tb.dut.g_lane[0].u_lane.u_lo.u_sram.u_macro.ce_in;
+    tb.probe_hi_ce = tb.dut.g_lane[0].u_lane.u_hi.u_sram.u_macro.ce_in;
+  end
+
+  // req forced back to its value before the edge, for the split test
+  always @(posedge tb.split_force)
+    force tb.dut.u_host.u_ahb.req = tb.split_value;
+
+  always @(negedge tb.split_force)
+    release tb.dut.u_host.u_ahb.req;
+
+  // Gate enables of the likelihood SRAMs (six a lane), of the 64 table
+  // words and the likelihood-table strobes change only on a rising clk edge
+  localparam int LANE_GATES = 6;
+  localparam int TABLE_GATES = 64;
+  localparam int GATE_COUNT = LANE_GATES * PROBE_LANES + TABLE_GATES + 2;
+
+  wire  [GATE_COUNT-1:0] gate_enable;
+
+  for (genvar l = 0; l < PROBE_LANES; l++) begin : g_lane_gates
+    assign gate_enable[LANE_GATES*l +: LANE_GATES] = {
+      tb.dut.g_lane[l].u_lane.lo_enable,
+      tb.dut.g_lane[l].u_lane.hi_enable,
+      tb.dut.g_lane[l].u_lane.u_lo.u_sram.u_gate.enable,
+      tb.dut.g_lane[l].u_lane.u_hi.u_sram.u_gate.enable,
+      tb.dut.g_lane[l].u_lane.u_lo.u_sram.u_macro.ce_in,
+      tb.dut.g_lane[l].u_lane.u_hi.u_sram.u_macro.ce_in
+    };
+  end
+
+  localparam int TABLE_BASE = LANE_GATES * PROBE_LANES;
+
+  for (genvar i = 0; i < 8; i++) begin : g_up_gates
+    assign gate_enable[TABLE_BASE + i] = tb.dut.u_host.u_regs.u_tables.g_up[i].u_gate.enable;
+    assign gate_enable[TABLE_BASE + 8 + i] = tb.dut.u_host.u_regs.u_tables.g_lo[i].u_gate.enable;
+  end
+
+  for (genvar i = 0; i < 16; i++) begin : g_bl_gates
+    assign gate_enable[TABLE_BASE + 16 + i] = tb.dut.u_host.u_regs.u_tables.g_bl[i].u_gate.enable;
+  end
+
+  for (genvar i = 0; i < 32; i++) begin : g_prior_gates
+    assign gate_enable[TABLE_BASE + 32 + i] = tb.dut.u_host.u_regs.u_tables.g_prior[i].u_gate.enable;
+  end
+
+  assign gate_enable[GATE_COUNT-2 +: 2] = {tb.dut.lt_rd, tb.dut.lt_wr};
+
+  always @*
+    tb.probe_table_gate = |gate_enable[TABLE_BASE +: TABLE_GATES];
+
+  function automatic string gate_name(int index);
+    string names [LANE_GATES];
+    names = '{"hi ce_in", "lo ce_in", "hi gate enable", "lo gate enable", "hi_enable", "lo_enable"};
+    if (index < TABLE_BASE)
+      return $sformatf("lane %0d %s", index / LANE_GATES, names[index % LANE_GATES]);
+    if (index < TABLE_BASE + TABLE_GATES)
+      return $sformatf("table word %0d gate enable", index - TABLE_BASE);
+    return (index == GATE_COUNT - 2) ? "lt_wr" : "lt_rd";
+  endfunction
+
+  logic [GATE_COUNT-1:0] gate_after_edge;
+  bit gate_after_valid = 1'b0;
+
+  always @(posedge tb.clk) begin : gate_timing_monitor
+    int changed;
+    string first;
+    if (tb.armed && gate_after_valid && gate_enable !== gate_after_edge) begin
+      changed = 0;
+      for (int i = 0; i < GATE_COUNT; i++)
+        if (gate_enable[i] !== gate_after_edge[i]) begin
+          if (changed == 0)
+            first = $sformatf("%s to %b", gate_name(i), gate_enable[i]);
+          changed++;
+        end
+      tb.fail($sformatf("%0d gate enables changed between clk edges, %s", changed, first));
+    end
+    #0.001;
+    gate_after_edge = gate_enable;
+    gate_after_valid = 1'b1;
+  end
+
+endmodule
