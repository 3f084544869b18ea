--- a/tb/cancan_sde_model.sv
+++ b/tb/cancan_sde_model.sv
@@ -98,6 +98,10 @@
     bit          err_frame;
     bit          err_first;
 
+    // STATUS.err_drop, set on the edge that takes a discarded beat
+    bit          err_drop;
+    bit          discard [int];
+
     // Expected output cells, oldest first
     cell_t expected [$];
 
@@ -277,6 +281,7 @@
 
     function void reset_stream();
       run_open = 1'b0;
+      discard.delete();
       in_segment = 1'b0;
       beat_count = 0;
       have_victim = 1'b0;
@@ -290,8 +295,10 @@
     function void feed(beat_t beat, int beat_index);
       if (!in_segment) begin
         if (!run_open) begin
-          if (!beat.user[0])
+          if (!beat.user[0]) begin
+            discard[beat_index] = 1'b1;
             return;
+          end
           run_open = 1'b1;
         end else if (beat.user[0]) begin
           err_first = 1'b1;
@@ -330,6 +337,25 @@
       end
     endfunction
 
+    // Beat beat_index taken at an edge
+    function void take(int beat_index);
+      if (discard.exists(beat_index))
+        err_drop = 1'b1;
+    endfunction
+
+    function void write_status(logic [31:0] data);
+      if (data[10])
+        err_drop = 1'b0;
+    endfunction
+
+    // rst_n clears CTRL, LLRCFG and the error bits, and the engine discards
+    // until the next first beat
+    function void core_reset();
+      reset_stream();
+      err_drop = 1'b0;
+      llr_shift = 0;
+    endfunction
+
   endclass
 
   // Hand-computed cases for the model itself; returns the number of misses
--- a/tb/cancan_sde_tb.sv
+++ b/tb/cancan_sde_tb.sv
@@ -164,6 +164,10 @@
   int    long_gap_percent = 0;
   bit    forbid_accept = 1'b0;
   int    forbid_from = 0;
+  bit    hold = 1'b0;
+  int    hold_at = 0;
+  realtime accept_time [int];
+  bit    tables_loaded = 1'b0;
 
   int    edge_count = 0;
   int    release_edges = 0;
@@ -235,6 +239,8 @@
     taken = in_tvalid && in_tready;
     if (taken) begin
       accept_edge[offered] = edge_count;
+      accept_time[offered] = $realtime;
+      model.take(offered);
       accepted_count++;
       if (forbid_accept && offered >= forbid_from)
         fail($sformatf("beat %0d accepted while enable is clear and no run is open", offered));
@@ -244,9 +250,10 @@
         gap_left = traffic_random.range(20, 120);
     end
 
-    // An offered beat stays on the port until it is taken
+    // An offered beat stays on the port until it is taken. Beats from
+    // hold_at on wait while hold is set.
     if (!in_tvalid || taken) begin
-      if (gap_left == 0 && next_beat < beats.size()) begin
+      if (gap_left == 0 && next_beat < beats.size() && !(hold && next_beat >= hold_at)) begin
         in_tdata <= beats[next_beat].data;
         in_tuser <= beats[next_beat].user;
         in_tlast <= beats[next_beat].last;
@@ -568,6 +575,8 @@
                      response_name(response), response_name(wanted)));
     if (response == OKAY && is_table_address(address))
       model.write_word(address, data);
+    if (response == OKAY && address == ADDR_STATUS)
+      model.write_status(data);
   endtask
 
   task automatic expect_error_read(int address, string what, input logic [2:0] size = 3'b010);
@@ -643,8 +652,12 @@
     expect_write(ADDR_CTRL, value, OKAY, "CTRL");
   endtask
 
+  function automatic logic [31:0] status_word(bit idle, bit run_open, bit frame, bit first);
+    return {21'b0, model.err_drop, first, frame, 6'b0, run_open, idle};
+  endfunction
+
   task automatic check_status(bit idle, bit run_open, bit frame, bit first, string what);
-    expect_read(ADDR_STATUS, {22'b0, first, frame, 6'b0, run_open, idle}, what);
+    expect_read(ADDR_STATUS, status_word(idle, run_open, frame, first), what);
   endtask
 
   task automatic wait_idle(string what);
@@ -692,6 +705,7 @@
           words.push_back(traffic_random.next());
         write_words(ADDR_LT + 64 * r + 32 * half, words);
       end
+    tables_loaded = 1'b1;
   endtask
 
   // Stimulus
@@ -760,7 +774,8 @@
     end
   endtask
 
-  task automatic wait_done();
+  // Runs in done_server
+  task automatic wait_done_here();
     wait_left(0, 1'b1);
     repeat (40) @(posedge clk);
   endtask
@@ -820,6 +835,8 @@
     throughput = real'(cells_checked) / (real'(last_transfer_edge - first_transfer_edge + 1) * period_ns);
     $display("FIGURE throughput_gcells %0.4f", throughput);
     $display("FIGURE latency_cycles %0d", worst_latency);
+    add_step(ADDR_STATUS, 1'b0, 32'h0, OKAY, "STATUS after the workload");
+    run_steps();
   endtask
 
   task automatic ready_sweep();
@@ -977,6 +994,8 @@
     wait_done();
     report_stall(queued_cells);
     ready_mode = READY_HIGH;
+    add_step(ADDR_STATUS, 1'b0, 32'h0, OKAY, "STATUS after the stall run");
+    run_steps();
   endtask
 
   task automatic run_gaps();
@@ -1071,8 +1090,9 @@
     if (in_tready !== 1'b0 || out_tvalid !== 1'b0)
       fail($sformatf("in_tready %b out_tvalid %b just after rst_n fell", in_tready, out_tvalid));
 
-    // The engine discards from here on until a first beat comes, and LLRCFG is 0 again
-    model.llr_shift = 0;
+    // The engine discards from here on until a first beat comes, and LLRCFG
+    // and the error bits are 0 again
+    model.core_reset();
     refeed_pending();
   endtask
 
@@ -1127,7 +1147,7 @@
     join
     if (response != ERROR)
       fail($sformatf("read crossing at core reset ended %s", response_name(response)));
-    model.reset_stream();
+    model.core_reset();
     cycles(10);
     release_core_reset();
     after_core_reset("after core reset in an access");
@@ -1549,6 +1569,36 @@
     wait (!bus_request);
   endtask
 
+  // The same for run_steps and wait_done, which the discard tests call often
+  bit steps_request = 1'b0;
+  bit done_request = 1'b0;
+
+  initial begin : steps_server
+    forever begin
+      wait (steps_request);
+      run_steps_here();
+      steps_request = 1'b0;
+    end
+  end
+
+  initial begin : done_server
+    forever begin
+      wait (done_request);
+      wait_done_here();
+      done_request = 1'b0;
+    end
+  end
+
+  task automatic run_steps();
+    steps_request = 1'b1;
+    wait (!steps_request);
+  endtask
+
+  task automatic wait_done();
+    done_request = 1'b1;
+    wait (!done_request);
+  endtask
+
   task automatic single_access(int address, bit write, logic [31:0] data, logic [2:0] size,
                                output int response, output logic [31:0] rdata);
     bus_list.delete();
@@ -1581,7 +1631,8 @@
     steps.push_back(entry);
   endfunction
 
-  task automatic run_steps();
+  // Runs in steps_server
+  task automatic run_steps_here();
     step_t entry;
     int response;
     logic [31:0] rdata;
@@ -1595,6 +1646,8 @@
         fail($sformatf("%s: read of %h gave %h, expected %h", entry.what, entry.address, rdata, entry.data));
       if (entry.write && entry.address == ADDR_LLRCFG && response == OKAY)
         model.llr_shift = int'(entry.data[1:0]);
+      if (entry.write && entry.address == ADDR_STATUS && response == OKAY)
+        model.write_status(entry.data);
     end
   endtask
 
@@ -1655,6 +1708,7 @@
         else
           model.write_word(bus_list[i].address, bus_list[i].wdata);
     end
+    tables_loaded = 1'b1;
   endtask
 
   function automatic void report_scale(string what, bit expect_scaled);
@@ -1684,7 +1738,7 @@
     if (busy_checks) begin
       wait (cells_checked > start_cells + 300);
       what = $sformatf("shift %0d while busy", shift);
-      add_step(ADDR_STATUS, 1'b0, 32'h2, OKAY, what);
+      add_step(ADDR_STATUS, 1'b0, status_word(1'b0, 1'b1, 1'b0, 1'b0), OKAY, what);
       add_step(ADDR_LLRCFG, 1'b1, 32'(shift ^ 3), ERROR, what);
       add_step(ADDR_LLRCFG, 1'b1, 32'hffff_fffc | 32'(shift), ERROR, what);
       add_step(ADDR_LLRCFG, 1'b0, 32'(shift), OKAY, what);
@@ -1740,7 +1794,7 @@
     add_step(ADDR_CTRL, 1'b0, 32'h20, OKAY, "CTRL after an LLRCFG write");
     add_step(ADDR_STATUS, 1'b1, 32'hffff_ffff, OKAY, "STATUS write");
     add_step(ADDR_LLRCFG, 1'b0, 32'h1, OKAY, "LLRCFG after a STATUS write");
-    add_step(ADDR_STATUS, 1'b0, 32'h1, OKAY, "STATUS after LLRCFG writes");
+    add_step(ADDR_STATUS, 1'b0, status_word(1'b1, 1'b0, 1'b0, 1'b0), OKAY, "STATUS after LLRCFG writes");
     add_step(ADDR_CTRL, 1'b1, 32'h0, OKAY, "CTRL write");
     add_step(ADDR_LLRCFG, 1'b1, 32'h2, OKAY, "LLRCFG write");
 
@@ -1773,7 +1827,7 @@
     if (bus_list[2].response != OKAY || bus_list[2].rdata !== 32'h2)
       fail($sformatf("LLRCFG read with enable set ended %s with %h", response_name(bus_list[2].response),
                      bus_list[2].rdata));
-    if (bus_list[3].response != OKAY || bus_list[3].rdata !== 32'h0)
+    if (bus_list[3].response != OKAY || bus_list[3].rdata !== status_word(1'b0, 1'b0, 1'b0, 1'b0))
       fail($sformatf("STATUS read with enable set ended %s with %h", response_name(bus_list[3].response),
                      bus_list[3].rdata));
     add_step(ADDR_CTRL, 1'b1, 32'h0, OKAY, "CTRL write");
@@ -1813,7 +1867,7 @@
     if (data !== 32'h0)
       fail($sformatf("LLRCFG reads %h after core reset, expected 0", data));
     add_step(ADDR_CTRL, 1'b0, 32'h0, OKAY, "CTRL after core reset at shift 2");
-    add_step(ADDR_STATUS, 1'b0, 32'h1, OKAY, "STATUS after core reset at shift 2");
+    add_step(ADDR_STATUS, 1'b0, status_word(1'b1, 1'b0, 1'b0, 1'b0), OKAY, "STATUS after core reset at shift 2");
 
     // Software that sets only enable again gets shift 0
     add_step(ADDR_CTRL, 1'b1, 32'h1, OKAY, "CTRL enable");
@@ -1830,8 +1884,7 @@
     for (int round = 0; round < 2; round++) begin
       if (round == 1) begin
         rst_n = 1'b0;
-        model.reset_stream();
-        model.llr_shift = 0;
+        model.core_reset();
         cycles(10);
         release_core_reset();
         single_access(ADDR_LLRCFG, 1'b1, 32'h1, 3'b010, response, data);
@@ -1861,6 +1914,292 @@
       llr_core_reset();
   endtask
 
+  // Discard flag (STATUS.err_drop)
+  task automatic flags_are(bit idle, bit run_open, bit frame, bit first, string what);
+    add_step(ADDR_STATUS, 1'b0, status_word(idle, run_open, frame, first), OKAY, what);
+    run_steps();
+  endtask
+
+  task automatic status_write(logic [31:0] data);
+    add_step(ADDR_STATUS, 1'b1, data, OKAY, "STATUS write");
+    run_steps();
+  endtask
+
+  task automatic drop_enable();
+    if (!tables_loaded)
+      load_scale_tables();
+    add_step(ADDR_CTRL, 1'b1, 32'h1, OKAY, "CTRL enable");
+    run_steps();
+  endtask
+
+  // First access after a core reset, while enable is clear
+  task automatic first_status_after_core_reset(string what);
+    logic [31:0] data;
+    served_read(ADDR_STATUS, data);
+    if (data !== status_word(1'b1, 1'b0, 1'b0, 1'b0))
+      fail($sformatf("%s: first STATUS read gave %h, expected %h", what, data, status_word(1'b1, 1'b0, 1'b0, 1'b0)));
+  endtask
+
+  // An address phase in the first cycle after hresetn rises, and reads until
+  // one is served. Enable is set, and the run open bit is not compared.
+  task automatic first_status_after_fabric_reset(string what);
+    logic [31:0] data;
+    int response;
+    assert_fabric_reset();
+    fabric_release_with(1'b0, ADDR_STATUS, 32'h0, response, data);
+    $display("%s: STATUS read in the first cycle after it ended %s", what, response_name(response));
+    if (response != OKAY)
+      served_read(ADDR_STATUS, data);
+    if ((data & ~32'h2) !== status_word(1'b0, 1'b0, 1'b0, 1'b0))
+      fail($sformatf("%s: first STATUS read served gave %h, expected %h", what, data, status_word(1'b0, 1'b0, 1'b0, 1'b0)));
+  endtask
+
+  task automatic drop_flag();
+    int first_beat;
+    int checked;
+
+    drop_enable();
+    wait_done();
+
+    // Beats offered in core reset and then with enable clear are not taken
+    @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    model.core_reset();
+    first_beat = beats.size();
+    queue_stray_beats(6);
+    forbid_from = first_beat;
+    forbid_accept = 1'b1;
+    cycles(20);
+    release_core_reset();
+    first_status_after_core_reset("strays in core reset");
+    cycles(30);
+    if (!(in_tvalid && offered == first_beat && !in_tready))
+      fail("the stray beat is not waiting with enable clear");
+    flags_are(1'b1, 1'b0, 1'b0, 1'b0, "STATUS with a stray beat waiting");
+
+    // Taken with no run open after the core reset
+    forbid_accept = 1'b0;
+    drop_enable();
+    wait_done();
+    if (!model.err_drop)
+      fail("model: strays after core reset left err_drop clear");
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after strays after core reset");
+
+    // Only a 1 in bit 10 clears it
+    status_write(32'h0000_0300);
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after writing bits 8 and 9");
+    status_write(32'hffff_fbff);
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after writing 0 to bit 10");
+    status_write(32'h0000_0400);
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after clearing err_drop");
+
+    // Kept beats: a first beat with no run open and every beat of a run
+    queue_run(2);
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after a clean run");
+
+    // After a framing error
+    queue_segment(1'b1, 1'b0, new_prior(), FAULT_TLAST_EARLY, 40);
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after an early tlast");
+    queue_stray_beats(3);
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after strays after a framing error");
+    status_write(32'h0000_0500);
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after clearing both");
+
+    // After err_first, whose new segment is kept
+    queue_segment(1'b1, 1'b0, new_prior());
+    queue_segment(1'b1, 1'b1, new_prior());
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b0, 1'b1, "STATUS after a first segment in an open run");
+    queue_stray_beats(3);
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b0, 1'b1, "STATUS after strays after err_first");
+    status_write(32'h0000_0600);
+
+    // Core reset in traffic clears it, and the rest of the broken run sets it again
+    queue_stray_beats(2);
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS before core reset in traffic");
+    first_beat = beats.size();
+    queue_run(3);
+    core_reset_in_traffic(first_beat + 256 + 137);
+    cycles(20);
+    release_core_reset();
+    first_status_after_core_reset("core reset in traffic");
+    drop_enable();
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after the rest of the broken run");
+
+    // Fabric reset in traffic keeps it
+    checked = cells_checked;
+    queue_run(2);
+    wait (cells_checked > checked + 1000);
+    first_status_after_fabric_reset("fabric reset in traffic");
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after fabric reset in traffic");
+
+    // The same while quiet, then strays after the fabric reset
+    first_status_after_fabric_reset("fabric reset");
+    status_write(32'h0000_0400);
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS cleared after fabric reset");
+    assert_fabric_reset();
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    queue_stray_beats(2);
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after strays after fabric reset");
+    status_write(32'h0000_0400);
+    queue_run(1);
+    wait_done();
+    flags_are(1'b0, 1'b0, 1'b0, 1'b0, "STATUS at the end");
+  endtask
+
+  // Two beats taken on consecutive edges around a STATUS access: beat 255
+  // of a run's only segment, without tlast, which closes the run with a
+  // framing error, and then a stray beat; or, with discard_first, a stray
+  // beat and then beat 0 of a first segment with tlast, which opens a run
+  // with a framing error. The first of the two is held until delay clk edges
+  // into the access's data phase. A write writes 1 to bits 8 and 10 and is
+  // followed by a STATUS read; data is the word read.
+  task automatic cross_round(int delay, bit write, bit discard_first, output logic [31:0] data,
+                             output bit back_to_back, output bit crossed);
+    int held;
+    int second;
+    int response;
+    realtime end_time;
+    if (discard_first) begin
+      held = beats.size();
+      queue_stray_beats(1);
+      second = beats.size();
+      queue_segment(1'b1, 1'b1, new_prior(), FAULT_TLAST_EARLY, 0);
+    end else begin
+      held = beats.size() + 255;
+      queue_segment(1'b1, 1'b0, new_prior(), FAULT_TLAST_MISSING);
+      second = beats.size();
+      queue_stray_beats(1);
+    end
+    hold_at = held;
+    hold = 1'b1;
+    while (accepted_count < held)
+      @(posedge clk);
+
+    fork
+      single_access(ADDR_STATUS, write, 32'h0000_0500, 3'b010, response, data);
+      begin
+        wait (bus_data_phase);
+        repeat (delay) @(posedge clk);
+        #(DRIVE_DELAY);
+        hold = 1'b0;
+      end
+    join
+    end_time = $realtime - DRIVE_DELAY;
+    if (response != OKAY)
+      fail($sformatf("STATUS %s around a held beat ended %s", write ? "write" : "read", response_name(response)));
+    wait_done();
+    back_to_back = accept_edge[second] == accept_edge[held] + 1;
+
+    // The read crossed the discard if the discard came two clk edges before
+    // the hclk edge that takes the word
+    crossed = accept_time[second] + 2.0 * period_ns < end_time - 2.0;
+    if (write)
+      single_access(ADDR_STATUS, 1'b0, 32'h0, 3'b010, response, data);
+  endtask
+
+  task automatic drop_cross();
+    logic [31:0] data;
+    bit back_to_back;
+    bit crossed;
+    int first_before_close;
+    int reads_before_close;
+    int crossing_reads;
+    int first_delay;
+    int same_edge_writes;
+    int between_reads;
+
+    drop_enable();
+    wait_done();
+    status_write(32'h0000_0700);
+
+    // Reads: the word is the one at the load, whatever is discarded while it crosses
+    first_before_close = -1;
+    reads_before_close = 0;
+    crossing_reads = 0;
+    for (int delay = 0; delay < 30 && reads_before_close < 4; delay++) begin
+      cross_round(delay, 1'b0, 1'b0, data, back_to_back, crossed);
+      $display("dropcross read, close held %0d edges: %h%s%s", delay, data, back_to_back ? "" : ", not back to back",
+               crossed ? ", crossed the discard" : "");
+      if (data !== 32'h0000_0002 && data !== 32'h0000_0100 && data !== 32'h0000_0500)
+        fail($sformatf("STATUS read around a close and a discard gave %h", data));
+      if (data === 32'h0000_0002) begin
+        reads_before_close++;
+        if (first_before_close < 0)
+          first_before_close = delay;
+        if (crossed)
+          crossing_reads++;
+      end
+      flags_are(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after the close and the discard");
+      status_write(32'h0000_0500);
+    end
+    if (crossing_reads == 0)
+      fail("no STATUS read crossed a discard");
+
+    // The rest aims at the load edge itself, which lies just before the
+    // first read that loaded before the close. A write executes on the edge
+    // where a read loads.
+    first_delay = (first_before_close > 3) ? first_before_close - 3 : 0;
+
+    // Writes of 1 on the edge of a discard leave err_drop set
+    same_edge_writes = 0;
+    for (int pass = 0; pass < 4 && same_edge_writes < 2; pass++)
+      for (int delay = first_delay; delay < first_delay + 5; delay++) begin
+        cross_round(delay, 1'b1, 1'b0, data, back_to_back, crossed);
+        $display("dropcross write, close held %0d edges: STATUS %h%s", delay, data, back_to_back ? "" : ", not back to back");
+        if (data !== 32'h0000_0500 && data !== 32'h0000_0400 && data !== 32'h0000_0000)
+          fail($sformatf("STATUS after a write of 1 around a close and a discard reads %h", data));
+        if (data === 32'h0000_0400 && back_to_back)
+          same_edge_writes++;
+        model.err_drop = data[10];
+        status_write(32'h0000_0500);
+      end
+    if (same_edge_writes == 0)
+      fail("no STATUS write fell on the edge of a discard");
+
+    // A read that loads between a discard and the next edge sees err_drop
+    between_reads = 0;
+    for (int pass = 0; pass < 4 && between_reads < 2; pass++)
+      for (int delay = first_delay; delay < first_delay + 5; delay++) begin
+        cross_round(delay, 1'b0, 1'b1, data, back_to_back, crossed);
+        $display("dropcross read, discard held %0d edges: %h%s", delay, data, back_to_back ? "" : ", not back to back");
+        if (data !== 32'h0000_0000 && data !== 32'h0000_0400 && data !== 32'h0000_0502)
+          fail($sformatf("STATUS read around a discard and a first beat gave %h", data));
+        if (data === 32'h0000_0400 && back_to_back)
+          between_reads++;
+        flags_are(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after the discard and the framing error");
+        status_write(32'h0000_0500);
+      end
+    if (between_reads == 0)
+      fail("no STATUS read loaded on the edge after a discard");
+    $display("dropcross: %0d reads crossed a discard, %0d writes on the edge of one, %0d reads on the edge after one",
+             crossing_reads, same_edge_writes, between_reads);
+  endtask
+
+  // discard runs malformed and both parts of the flag's test in one run, for
+  // a sign-off list of twelve runs; each also runs alone
+  task automatic run_discard_parts(string name);
+    bit all;
+    all = (name == "discard");
+    if (all || name == "malformed")
+      run_malformed();
+    if (all || name == "dropflag")
+      drop_flag();
+    if (all || name == "dropcross")
+      drop_cross();
+  endtask
+
   // Main
   initial begin : main
     longint seed;
@@ -1889,10 +2228,10 @@
       "backtoback": run_back_to_back();
       "corereset": run_core_reset();
       "fabricreset": run_fabric_reset();
-      "malformed": run_malformed();
       "busy": run_busy();
       "tables": run_tables();
       "llraccess", "llrscale", "llrreset", "llrcfg": run_llr_parts(test_name);
+      "malformed", "discard", "dropflag", "dropcross": run_discard_parts(test_name);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
