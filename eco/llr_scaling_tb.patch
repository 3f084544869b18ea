--- a/tb/cancan_sde_model.sv
+++ b/tb/cancan_sde_model.sv
@@ -22,6 +22,7 @@
   // Address map
   localparam int ADDR_CTRL   = 'h000;
   localparam int ADDR_STATUS = 'h004;
+  localparam int ADDR_LLRCFG = 'h008;
   localparam int ADDR_UP     = 'h100;
   localparam int ADDR_LO     = 'h120;
   localparam int ADDR_BL     = 'h140;
@@ -33,7 +34,8 @@
   endfunction
 
   function automatic bit is_mapped_address(int address);
-    return address == ADDR_CTRL || address == ADDR_STATUS || is_table_address(address);
+    return address == ADDR_CTRL || address == ADDR_STATUS || address == ADDR_LLRCFG
+           || is_table_address(address);
   endfunction
 
   function automatic logic [3:0] saturate_llr(int difference);
@@ -44,6 +46,15 @@
     return 4'(difference);
   endfunction
 
+  // Scaled LLR: the magnitude is shifted, then saturated, then the sign put back
+  function automatic logic [3:0] scale_llr(int difference, int shift);
+    int magnitude;
+    magnitude = ((difference < 0) ? -difference : difference) >> shift;
+    if (magnitude > 7)
+      magnitude = 7;
+    return 4'((difference < 0) ? -magnitude : magnitude);
+  endfunction
+
   class cancan_sde_model;
 
     // Tables as the bus sees them
@@ -63,6 +74,12 @@
 
     bit          dirty;
 
+    // LLRCFG shift and what it did to the LLRs computed so far
+    int          llr_shift;
+    int          llr_count;
+    int          llr_scaled;
+    int          llr_saturated;
+
     // Stream state
     bit          run_open;
     bit          in_segment;
@@ -91,11 +108,19 @@
       foreach (pr_word[i]) pr_word[i] = '0;
       foreach (lt_word[r, i]) lt_word[r][i] = '0;
       foreach (stage[i]) stage[i] = '0;
+      llr_shift = 0;
+      clear_llr_counts();
       segment_count = 0;
       reset_stream();
       refresh();
     endfunction
 
+    function void clear_llr_counts();
+      llr_count = 0;
+      llr_scaled = 0;
+      llr_saturated = 0;
+    endfunction
+
     // Table writes and reads
     function void write_word(int address, logic [31:0] data);
       int index;
@@ -176,6 +201,7 @@
       int metric [8];
       int one_min;
       int zero_min;
+      int difference;
       logic [7:0] page [3];
       logic [3:0] llr [3];
       if (dirty)
@@ -208,7 +234,13 @@
             if (metric[s] < zero_min)
               zero_min = metric[s];
           end
-        llr[b] = saturate_llr(one_min - zero_min);
+        difference = one_min - zero_min;
+        llr[b] = scale_llr(difference, llr_shift);
+        llr_count++;
+        if (llr[b] !== saturate_llr(difference))
+          llr_scaled++;
+        if (llr[b] == 4'd7 || llr[b] == 4'd9)
+          llr_saturated++;
       end
       return {llr[2], llr[1], llr[0]};
     endfunction
@@ -379,4 +411,46 @@
     return misses;
   endfunction
 
+  // The worked example of the scaled LLR and its mirror image; returns the number of misses
+  function automatic int model_scale_self_test();
+    cancan_sde_model model;
+    int misses;
+    int magnitude [4];
+    int negative_priors [8];
+    int positive_priors [8];
+    logic [11:0] negative [4];
+    logic [11:0] positive [4];
+
+    misses = 0;
+
+    // d = -13 and +13 at each shift
+    magnitude = '{7, 6, 3, 1};
+    for (int shift = 0; shift < 4; shift++) begin
+      if (scale_llr(-13, shift) !== 4'(-magnitude[shift])) misses++;
+      if (scale_llr(13, shift) !== 4'(magnitude[shift])) misses++;
+    end
+    if (scale_llr(0, 2) !== 4'd0 || scale_llr(-63, 3) !== 4'(-7) || scale_llr(63, 1) !== 4'd7) misses++;
+    if (scale_llr(-1, 1) !== 4'd0 || scale_llr(-9, 3) !== 4'(-1) || scale_llr(-15, 1) !== 4'(-7)) misses++;
+
+    // Prior set 0 favors state 0: lower d = -13, middle -20, upper -30
+    negative_priors = '{0, 13, 40, 50, 45, 30, 35, 20};
+    negative = '{12'h999, 12'h99a, 12'h9bd, 12'hdef};
+
+    // Prior set 1 favors state 3: lower d = +13, middle +20, upper +30
+    positive_priors = '{30, 40, 50, 0, 20, 45, 13, 35};
+    positive = '{12'h777, 12'h776, 12'h753, 12'h321};
+
+    model = new();
+    for (int s = 0; s < 8; s++) begin
+      model.write_word(ADDR_PR + 4 * s, 32'(negative_priors[s]));
+      model.write_word(ADDR_PR + 4 * (8 + s), 32'(positive_priors[s]));
+    end
+    for (int shift = 0; shift < 4; shift++) begin
+      model.llr_shift = shift;
+      if (model.cell_llr(0, 0, 0, 0, 0, 0) !== negative[shift]) misses++;
+      if (model.cell_llr(0, 0, 0, 0, 0, 1) !== positive[shift]) misses++;
+    end
+    return misses;
+  endfunction
+
 endpackage
--- a/tb/cancan_sde_tb.sv
+++ b/tb/cancan_sde_tb.sv
@@ -568,6 +568,8 @@
                      response_name(response), response_name(wanted)));
     if (response == OKAY && is_table_address(address))
       model.write_word(address, data);
+    if (response == OKAY && address == ADDR_LLRCFG)
+      model.llr_shift = int'(data[1:0]);
   endtask
 
   task automatic expect_error_read(int address, string what, input logic [2:0] size = 3'b010);
@@ -1071,7 +1073,8 @@
     if (in_tready !== 1'b0 || out_tvalid !== 1'b0)
       fail($sformatf("in_tready %b out_tvalid %b just after rst_n fell", in_tready, out_tvalid));
 
-    // The engine discards from here on until a first beat comes
+    // The engine discards from here on until a first beat comes, and LLRCFG is 0 again
+    model.llr_shift = 0;
     refeed_pending();
   endtask
 
@@ -1452,7 +1455,7 @@
     check_lt_rows(60, 4, "LT readback of lane 3");
 
     // Unmapped, misaligned and non-word accesses
-    unmapped = '{'h008, 'h00c, 'h0fc, 'h200, 'h204, 'h800, 'hffc, 'h0080};
+    unmapped = '{'h00c, 'h010, 'h0fc, 'h200, 'h204, 'h800, 'hffc, 'h0080};
     misaligned = '{'h001, 'h102, 'h143, 'h1002, 'h1fff};
     foreach (unmapped[i]) begin
       expect_write(unmapped[i], 32'hffff_ffff, ERROR, "unmapped write");
@@ -1527,6 +1530,237 @@
     wait_done();
   endtask
 
+  // LLR scaling (LLRCFG)
+  task automatic set_llrcfg(logic [31:0] value);
+    expect_write(ADDR_LLRCFG, value, OKAY, "LLRCFG");
+  endtask
+
+  task automatic check_llrcfg(string what);
+    expect_read(ADDR_LLRCFG, 32'(model.llr_shift), what);
+  endtask
+
+  // Random tables with priors of one clear winner a set, so that most
+  // differences of the state minima lie between 8 and 63
+  task automatic load_scale_tables();
+    logic [31:0] words [$];
+    int winner;
+    int value;
+
+    load_tables();
+    words.delete();
+    for (int p = 0; p < 4; p++) begin
+      winner = traffic_random.range(0, 7);
+      for (int s = 0; s < 8; s++) begin
+        value = (s == winner) ? traffic_random.range(0, 8) : traffic_random.range(8, 63);
+        words.push_back({traffic_random.next() & 32'hffff_ffc0, 6'(value)});
+      end
+    end
+    write_words(ADDR_PR, words);
+  endtask
+
+  task automatic report_scale(string what, bit expect_scaled);
+    $display("%s: shift %0d, %0d LLRs, %0d differ from shift 0, %0d at +-7",
+             what, model.llr_shift, model.llr_count, model.llr_scaled, model.llr_saturated);
+    if (expect_scaled && model.llr_scaled == 0)
+      fail($sformatf("%s: no LLR differs from its shift-0 value", what));
+    if (!expect_scaled && model.llr_scaled != 0)
+      fail($sformatf("%s: %0d LLRs differ from shift 0", what, model.llr_scaled));
+  endtask
+
+  // LLRCFG and the gap words around it while busy; the value must not move
+  task automatic llrcfg_busy_checks(string what);
+    check_status(1'b0, 1'b1, 1'b0, 1'b0, {what, ": STATUS"});
+    expect_write(ADDR_LLRCFG, 32'(model.llr_shift ^ 3), ERROR, {what, ": LLRCFG write"});
+    expect_write(ADDR_LLRCFG, 32'hffff_fffc | 32'(model.llr_shift), ERROR, {what, ": LLRCFG rewrite"});
+    check_llrcfg({what, ": LLRCFG"});
+    expect_write('h00c, 32'hffff_ffff, ERROR, {what, ": write of 0x00c"});
+    expect_error_read('h00c, {what, ": read of 0x00c"});
+    check_llrcfg({what, ": LLRCFG after 0x00c"});
+  endtask
+
+  // One run at a shift. LLRCFG is written while idle with the run's first beat waiting.
+  task automatic scaled_run(int shift, int wordlines, bit busy_checks);
+    int start_cells;
+    start_cells = cells_checked;
+    model.llr_shift = shift;
+    model.clear_llr_counts();
+    queue_run(wordlines);
+    cycles(10);
+    set_llrcfg(32'(shift));
+    check_llrcfg("LLRCFG before the run");
+    set_ctrl(32'h1);
+    if (busy_checks) begin
+      wait (cells_checked > start_cells + 300);
+      llrcfg_busy_checks($sformatf("shift %0d while busy", shift));
+    end
+    wait_done();
+    set_ctrl(32'h0);
+    wait_idle("after a scaled run");
+    check_llrcfg("LLRCFG after the run");
+  endtask
+
+  // Every shift on runs with neighbors above and below; each bit of LLRCFG rises and falls
+  task automatic llr_shift_sweep();
+    int shifts [4];
+    int start_cells;
+    shifts = '{1, 3, 0, 2};
+    foreach (shifts[i]) begin
+      start_cells = cells_checked;
+      scaled_run(shifts[i], 3, 1'b1);
+      report_scale($sformatf("shift sweep, run %0d", i), shifts[i] != 0);
+      if (cells_checked - start_cells != 3 * 4096)
+        fail($sformatf("shift %0d: %0d cells checked, expected %0d", shifts[i], cells_checked - start_cells, 3 * 4096));
+    end
+  endtask
+
+  task automatic llr_access();
+    int response;
+    logic [31:0] data;
+    int gap [7];
+    int misaligned [3];
+
+    check_llrcfg("LLRCFG after power-up");
+    expect_read(ADDR_CTRL, 32'h0, "CTRL after power-up");
+
+    // Only bits 1:0 are kept
+    set_llrcfg(32'hffff_fffe);
+    expect_read(ADDR_LLRCFG, 32'h2, "LLRCFG with other bits written");
+    set_llrcfg(32'h0000_0001);
+    check_llrcfg("LLRCFG 1");
+    set_llrcfg(32'hffff_ffff);
+    expect_read(ADDR_LLRCFG, 32'h3, "LLRCFG 3");
+    set_llrcfg(32'h8000_0000);
+    expect_read(ADDR_LLRCFG, 32'h0, "LLRCFG 0");
+
+    // CTRL, STATUS and LLRCFG are separate words
+    set_llrcfg(32'h2);
+    set_ctrl(32'h20);
+    check_llrcfg("LLRCFG after a CTRL write");
+    set_llrcfg(32'h1);
+    expect_read(ADDR_CTRL, 32'h20, "CTRL after an LLRCFG write");
+    expect_write(ADDR_STATUS, 32'hffff_ffff, OKAY, "STATUS write");
+    check_llrcfg("LLRCFG after a STATUS write");
+    check_status(1'b1, 1'b0, 1'b0, 1'b0, "STATUS after LLRCFG writes");
+    set_ctrl(32'h0);
+    set_llrcfg(32'h2);
+
+    // The rest of the gap, aliases of 0x008, misaligned words and other sizes get ERROR
+    gap = '{'h00c, 'h010, 'h018, 'h048, 'h0f8, 'h208, 'h808};
+    misaligned = '{'h009, 'h00a, 'h00b};
+    foreach (gap[i]) begin
+      expect_write(gap[i], 32'hffff_ffff, ERROR, "gap write");
+      expect_error_read(gap[i], "gap read");
+    end
+    foreach (misaligned[i]) begin
+      expect_write(misaligned[i], 32'hffff_ffff, ERROR, "misaligned LLRCFG write");
+      expect_error_read(misaligned[i], "misaligned LLRCFG read");
+    end
+    for (int size = 0; size < 8; size++)
+      if (size != 2) begin
+        bus_write(ADDR_LLRCFG, 32'h1, response, 3'(size));
+        if (response != ERROR)
+          fail($sformatf("LLRCFG write of size %0d ended %s", size, response_name(response)));
+        expect_error_read(ADDR_LLRCFG, "LLRCFG read of another size", 3'(size));
+      end
+    check_llrcfg("LLRCFG after refused accesses");
+    expect_read(ADDR_CTRL, 32'h0, "CTRL after refused accesses");
+
+    // Enable set in one address phase refuses LLRCFG in the next; reads go on
+    bus_list.delete();
+    bus_list.push_back(make_access(ADDR_CTRL, 1'b1, 32'h1));
+    bus_list.push_back(make_access(ADDR_LLRCFG, 1'b1, 32'h1));
+    bus_list.push_back(make_access(ADDR_LLRCFG, 1'b0, '0));
+    bus_list.push_back(make_access(ADDR_STATUS, 1'b0, '0));
+    bus_run(1'b0);
+    if (bus_list[0].response != OKAY)
+      fail($sformatf("CTRL write before an LLRCFG write ended %s", response_name(bus_list[0].response)));
+    if (bus_list[1].response != ERROR)
+      fail($sformatf("LLRCFG write after enable ended %s", response_name(bus_list[1].response)));
+    if (bus_list[2].response != OKAY || bus_list[2].rdata !== 32'h2)
+      fail($sformatf("LLRCFG read with enable set ended %s with %h", response_name(bus_list[2].response),
+                     bus_list[2].rdata));
+    if (bus_list[3].response != OKAY || bus_list[3].rdata !== 32'h0)
+      fail($sformatf("STATUS read with enable set ended %s with %h", response_name(bus_list[3].response),
+                     bus_list[3].rdata));
+    set_ctrl(32'h0);
+    wait_idle("after enable was cleared");
+    check_llrcfg("LLRCFG after the refused write");
+
+    // hresetn alone keeps LLRCFG
+    assert_fabric_reset();
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    read_when_served(ADDR_LLRCFG, data);
+    if (data !== 32'h2)
+      fail($sformatf("LLRCFG reads %h after fabric reset, expected 2", data));
+  endtask
+
+  task automatic llr_core_reset();
+    logic [31:0] data;
+    int response;
+    int first_beat;
+
+    // Core reset in traffic at shift 2
+    set_llrcfg(32'h2);
+    set_ctrl(32'h1);
+    first_beat = beats.size();
+    queue_run(4);
+    core_reset_in_traffic(first_beat + 2 * 256 + 137);
+    expect_error_read(ADDR_LLRCFG, "LLRCFG read in core reset");
+    expect_write(ADDR_LLRCFG, 32'h3, ERROR, "LLRCFG write in core reset");
+    cycles(20);
+    release_core_reset();
+
+    // The first access served after the reset reads 0
+    read_when_served(ADDR_LLRCFG, data);
+    if (data !== 32'h0)
+      fail($sformatf("LLRCFG reads %h after core reset, expected 0", data));
+    after_core_reset("after core reset at shift 2");
+
+    // Software that sets only enable again gets shift 0
+    model.clear_llr_counts();
+    set_ctrl(32'h1);
+    queue_run(2);
+    wait_done();
+    report_scale("after core reset, LLRCFG not rewritten", 1'b0);
+    set_ctrl(32'h0);
+    wait_idle("after the run at shift 0");
+    scaled_run(2, 2, 1'b0);
+    report_scale("after core reset, LLRCFG written again", 1'b1);
+
+    // An LLRCFG write as the first access after a core reset in idle
+    rst_n = 1'b0;
+    model.reset_stream();
+    model.llr_shift = 0;
+    cycles(10);
+    release_core_reset();
+    bus_write(ADDR_LLRCFG, 32'h1, response);
+    $display("LLRCFG write as the first access after core reset: %s", response_name(response));
+    if (response == OKAY)
+      model.llr_shift = 1;
+    read_when_served(ADDR_LLRCFG, data);
+    if (data !== 32'(model.llr_shift))
+      fail($sformatf("LLRCFG reads %h after a first write that ended %s", data, response_name(response)));
+    scaled_run(3, 1, 1'b0);
+    report_scale("after the second core reset", 1'b1);
+  endtask
+
+  task automatic run_llr_scale();
+    int misses;
+    misses = model_scale_self_test();
+    if (misses != 0)
+      fail($sformatf("model scale self-test: %0d cases wrong", misses));
+    load_scale_tables();
+    llr_shift_sweep();
+  endtask
+
+  task automatic run_llrcfg();
+    llr_access();
+    run_llr_scale();
+    llr_core_reset();
+  endtask
+
   // Main
   initial begin : main
     longint seed;
@@ -1558,6 +1792,13 @@
       "malformed": run_malformed();
       "busy": run_busy();
       "tables": run_tables();
+      "llrscale": run_llr_scale();
+      "llraccess": llr_access();
+      "llrreset": begin
+        load_scale_tables();
+        llr_core_reset();
+      end
+      "llrcfg": run_llrcfg();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
