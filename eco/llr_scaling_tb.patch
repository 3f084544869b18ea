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
 
+  // Scaled LLR, with the shift on the magnitude before saturation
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
 
+    // LLRCFG shift and LLR counts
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
@@ -1071,7 +1071,8 @@
     if (in_tready !== 1'b0 || out_tvalid !== 1'b0)
       fail($sformatf("in_tready %b out_tvalid %b just after rst_n fell", in_tready, out_tvalid));
 
-    // The engine discards from here on until a first beat comes
+    // The engine discards from here on until a first beat comes, and LLRCFG is 0 again
+    model.llr_shift = 0;
     refeed_pending();
   endtask
 
@@ -1452,7 +1453,7 @@
     check_lt_rows(60, 4, "LT readback of lane 3");
 
     // Unmapped, misaligned and non-word accesses
-    unmapped = '{'h008, 'h00c, 'h0fc, 'h200, 'h204, 'h800, 'hffc, 'h0080};
+    unmapped = '{'h00c, 'h010, 'h0fc, 'h200, 'h204, 'h800, 'hffc, 'h0080};
     misaligned = '{'h001, 'h102, 'h143, 'h1002, 'h1fff};
     foreach (unmapped[i]) begin
       expect_write(unmapped[i], 32'hffff_ffff, ERROR, "unmapped write");
@@ -1527,6 +1528,339 @@
     wait_done();
   endtask
 
+  // LLR scaling (LLRCFG)
+  // The sign-off build inlines a task at each of its calls, which made the
+  // bench's compile time grow with every access these tests added. Their
+  // accesses go through one bus process instead, started by bus_call.
+  bit bus_request = 1'b0;
+  bit bus_request_burst = 1'b0;
+
+  initial begin : bus_server
+    forever begin
+      wait (bus_request);
+      bus_run(bus_request_burst);
+      bus_request = 1'b0;
+    end
+  end
+
+  task automatic bus_call(bit burst);
+    bus_request_burst = burst;
+    bus_request = 1'b1;
+    wait (!bus_request);
+  endtask
+
+  task automatic single_access(int address, bit write, logic [31:0] data, logic [2:0] size,
+                               output int response, output logic [31:0] rdata);
+    bus_list.delete();
+    bus_list.push_back(make_access(address, write, data, size));
+    bus_call(1'b0);
+    response = bus_list[0].response;
+    rdata = bus_list[0].rdata;
+  endtask
+  typedef struct {
+    int          address;
+    bit          write;
+    logic [31:0] data;
+    logic [2:0]  size;
+    int          response;
+    string       what;
+  } step_t;
+
+  step_t steps [$];
+
+  // data is the write data, or what a read that ends OKAY must return
+  function automatic void add_step(int address, bit write, logic [31:0] data, int response, string what,
+                                   logic [2:0] size = 3'b010);
+    step_t entry;
+    entry.address = address;
+    entry.write = write;
+    entry.data = data;
+    entry.size = size;
+    entry.response = response;
+    entry.what = what;
+    steps.push_back(entry);
+  endfunction
+
+  task automatic run_steps();
+    step_t entry;
+    int response;
+    logic [31:0] rdata;
+    while (steps.size() > 0) begin
+      entry = steps.pop_front();
+      single_access(entry.address, entry.write, entry.data, entry.size, response, rdata);
+      if (response != entry.response)
+        fail($sformatf("%s: %s %h at %h ended %s, expected %s", entry.what, entry.write ? "write" : "read",
+                       entry.data, entry.address, response_name(response), response_name(entry.response)));
+      else if (!entry.write && entry.response == OKAY && rdata !== entry.data)
+        fail($sformatf("%s: read of %h gave %h, expected %h", entry.what, entry.address, rdata, entry.data));
+      if (entry.write && entry.address == ADDR_LLRCFG && response == OKAY)
+        model.llr_shift = int'(entry.data[1:0]);
+    end
+  endtask
+
+  // Reads until served, as read_when_served
+  task automatic served_read(int address, output logic [31:0] data);
+    int response;
+    for (int tries = 0; tries < 40; tries++) begin
+      single_access(address, 1'b0, '0, 3'b010, response, data);
+      if (response == OKAY)
+        return;
+    end
+    fail($sformatf("read of %h still ERROR after 40 tries", address));
+  endtask
+
+  task automatic idle_wait(string what);
+    int response;
+    logic [31:0] data;
+    for (int tries = 0; tries < 60; tries++) begin
+      single_access(ADDR_STATUS, 1'b0, '0, 3'b010, response, data);
+      if (response == OKAY && data[0])
+        return;
+    end
+    fail($sformatf("%s: STATUS never showed idle", what));
+  endtask
+
+  // Random tables with priors of one clear winner a set, so that most
+  // differences of the state minima lie between 8 and 63, and in sets 1 and
+  // 3 mostly above 24, which saturates at shifts 1 and 2. Bursts of UP, LO,
+  // BL, PR and then each half row of LT.
+  task automatic load_scale_tables();
+    int address;
+    int count;
+    int winner;
+    int value;
+    for (int block = 0; block < 4 + 128; block++) begin
+      case (block)
+        0: begin address = ADDR_UP; count = 8; end
+        1: begin address = ADDR_LO; count = 8; end
+        2: begin address = ADDR_BL; count = 16; end
+        3: begin address = ADDR_PR; count = 32; end
+        default: begin address = ADDR_LT + 32 * (block - 4); count = 8; end
+      endcase
+      bus_list.delete();
+      for (int i = 0; i < count; i++) begin
+        if (block == 3) begin
+          if (i % 8 == 0)
+            winner = traffic_random.range(0, 7);
+          value = (i % 8 == winner) ? traffic_random.range(0, 8) : traffic_random.range((i / 8 % 2 == 1) ? 24 : 8, 63);
+          bus_list.push_back(make_access(address + 4 * i, 1'b1, {traffic_random.next() & 32'hffff_ffc0, 6'(value)}));
+        end else begin
+          bus_list.push_back(make_access(address + 4 * i, 1'b1, traffic_random.next()));
+        end
+      end
+      bus_call(1'b1);
+      foreach (bus_list[i])
+        if (bus_list[i].response != OKAY)
+          fail($sformatf("table write to %h ended %s", bus_list[i].address, response_name(bus_list[i].response)));
+        else
+          model.write_word(bus_list[i].address, bus_list[i].wdata);
+    end
+  endtask
+
+  function automatic void report_scale(string what, bit expect_scaled);
+    $display("%s: shift %0d, %0d LLRs, %0d differ from shift 0, %0d at +-7",
+             what, model.llr_shift, model.llr_count, model.llr_scaled, model.llr_saturated);
+    if (expect_scaled && model.llr_scaled == 0)
+      fail($sformatf("%s: no LLR differs from its shift-0 value", what));
+    if (!expect_scaled && model.llr_scaled != 0)
+      fail($sformatf("%s: %0d LLRs differ from shift 0", what, model.llr_scaled));
+  endfunction
+
+  // One run at a shift. LLRCFG is written while idle with the run's first
+  // beat waiting, and the busy checks try to change it in mid-run.
+  task automatic scaled_run(int shift, int wordlines, bit busy_checks);
+    int start_cells;
+    string what;
+    start_cells = cells_checked;
+    model.llr_shift = shift;
+    model.clear_llr_counts();
+    queue_run(wordlines);
+    cycles(10);
+    add_step(ADDR_LLRCFG, 1'b1, 32'(shift), OKAY, "LLRCFG write while idle");
+    add_step(ADDR_LLRCFG, 1'b0, 32'(shift), OKAY, "LLRCFG before the run");
+    add_step(ADDR_CTRL, 1'b1, 32'h1, OKAY, "CTRL enable");
+    run_steps();
+
+    if (busy_checks) begin
+      wait (cells_checked > start_cells + 300);
+      what = $sformatf("shift %0d while busy", shift);
+      add_step(ADDR_STATUS, 1'b0, 32'h2, OKAY, what);
+      add_step(ADDR_LLRCFG, 1'b1, 32'(shift ^ 3), ERROR, what);
+      add_step(ADDR_LLRCFG, 1'b1, 32'hffff_fffc | 32'(shift), ERROR, what);
+      add_step(ADDR_LLRCFG, 1'b0, 32'(shift), OKAY, what);
+      add_step('h00c, 1'b1, 32'hffff_ffff, ERROR, what);
+      add_step('h00c, 1'b0, 32'h0, ERROR, what);
+      add_step(ADDR_LLRCFG, 1'b0, 32'(shift), OKAY, what);
+      run_steps();
+    end
+
+    wait_done();
+    add_step(ADDR_CTRL, 1'b1, 32'h0, OKAY, "CTRL write");
+    run_steps();
+    idle_wait("after a scaled run");
+    if (cells_checked - start_cells != wordlines * 4096)
+      fail($sformatf("shift %0d: %0d cells checked, expected %0d", shift, cells_checked - start_cells,
+                     wordlines * 4096));
+  endtask
+
+  // Every shift on runs of three wordlines. In this order each bit of LLRCFG rises and falls.
+  task automatic llr_shift_sweep();
+    int shifts [4];
+    int misses;
+    misses = model_scale_self_test();
+    if (misses != 0)
+      fail($sformatf("model scale self-test: %0d cases wrong", misses));
+    shifts = '{1, 3, 0, 2};
+    foreach (shifts[i]) begin
+      scaled_run(shifts[i], 3, 1'b1);
+      report_scale($sformatf("shift sweep, run %0d", i), shifts[i] != 0);
+    end
+  endtask
+
+  task automatic llr_access();
+    logic [31:0] values [4];
+    int refused [10];
+    logic [31:0] data;
+
+    add_step(ADDR_LLRCFG, 1'b0, 32'h0, OKAY, "LLRCFG after power-up");
+    add_step(ADDR_CTRL, 1'b0, 32'h0, OKAY, "CTRL after power-up");
+
+    // Only bits 1:0 are kept
+    values = '{32'hffff_fffe, 32'h0000_0001, 32'hffff_ffff, 32'h8000_0000};
+    foreach (values[i]) begin
+      add_step(ADDR_LLRCFG, 1'b1, values[i], OKAY, "LLRCFG write");
+      add_step(ADDR_LLRCFG, 1'b0, {30'b0, values[i][1:0]}, OKAY, "LLRCFG read-back");
+    end
+
+    // CTRL, STATUS and LLRCFG are separate words
+    add_step(ADDR_LLRCFG, 1'b1, 32'h2, OKAY, "LLRCFG write");
+    add_step(ADDR_CTRL, 1'b1, 32'h20, OKAY, "CTRL write");
+    add_step(ADDR_LLRCFG, 1'b0, 32'h2, OKAY, "LLRCFG after a CTRL write");
+    add_step(ADDR_LLRCFG, 1'b1, 32'h1, OKAY, "LLRCFG write");
+    add_step(ADDR_CTRL, 1'b0, 32'h20, OKAY, "CTRL after an LLRCFG write");
+    add_step(ADDR_STATUS, 1'b1, 32'hffff_ffff, OKAY, "STATUS write");
+    add_step(ADDR_LLRCFG, 1'b0, 32'h1, OKAY, "LLRCFG after a STATUS write");
+    add_step(ADDR_STATUS, 1'b0, 32'h1, OKAY, "STATUS after LLRCFG writes");
+    add_step(ADDR_CTRL, 1'b1, 32'h0, OKAY, "CTRL write");
+    add_step(ADDR_LLRCFG, 1'b1, 32'h2, OKAY, "LLRCFG write");
+
+    // The rest of the gap, aliases of 0x008, misaligned words and other sizes get ERROR
+    refused = '{'h00c, 'h010, 'h018, 'h048, 'h0f8, 'h208, 'h808, 'h009, 'h00a, 'h00b};
+    foreach (refused[i]) begin
+      add_step(refused[i], 1'b1, 32'hffff_ffff, ERROR, "write outside the map");
+      add_step(refused[i], 1'b0, 32'h0, ERROR, "read outside the map");
+    end
+    for (int size = 0; size < 8; size++)
+      if (size != 2) begin
+        add_step(ADDR_LLRCFG, 1'b1, 32'h1, ERROR, "LLRCFG write of another size", 3'(size));
+        add_step(ADDR_LLRCFG, 1'b0, 32'h0, ERROR, "LLRCFG read of another size", 3'(size));
+      end
+    add_step(ADDR_LLRCFG, 1'b0, 32'h2, OKAY, "LLRCFG after refused accesses");
+    add_step(ADDR_CTRL, 1'b0, 32'h0, OKAY, "CTRL after refused accesses");
+    run_steps();
+
+    // Enable set, then LLRCFG written in the next address phase
+    bus_list.delete();
+    bus_list.push_back(make_access(ADDR_CTRL, 1'b1, 32'h1));
+    bus_list.push_back(make_access(ADDR_LLRCFG, 1'b1, 32'h1));
+    bus_list.push_back(make_access(ADDR_LLRCFG, 1'b0, '0));
+    bus_list.push_back(make_access(ADDR_STATUS, 1'b0, '0));
+    bus_call(1'b0);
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
+    add_step(ADDR_CTRL, 1'b1, 32'h0, OKAY, "CTRL write");
+    run_steps();
+    idle_wait("after enable was cleared");
+
+    // hresetn alone keeps LLRCFG
+    assert_fabric_reset();
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    served_read(ADDR_LLRCFG, data);
+    if (data !== 32'h2)
+      fail($sformatf("LLRCFG reads %h after fabric reset and a refused write, expected 2", data));
+  endtask
+
+  task automatic llr_core_reset();
+    logic [31:0] data;
+    int response;
+    int first_beat;
+
+    // Core reset in traffic at shift 2
+    add_step(ADDR_LLRCFG, 1'b1, 32'h2, OKAY, "LLRCFG write");
+    add_step(ADDR_CTRL, 1'b1, 32'h1, OKAY, "CTRL enable");
+    run_steps();
+    first_beat = beats.size();
+    queue_run(4);
+    core_reset_in_traffic(first_beat + 2 * 256 + 137);
+    add_step(ADDR_LLRCFG, 1'b0, 32'h0, ERROR, "LLRCFG read in core reset");
+    add_step(ADDR_LLRCFG, 1'b1, 32'h3, ERROR, "LLRCFG write in core reset");
+    run_steps();
+    cycles(20);
+    release_core_reset();
+
+    // The first access served after the reset reads 0
+    served_read(ADDR_LLRCFG, data);
+    if (data !== 32'h0)
+      fail($sformatf("LLRCFG reads %h after core reset, expected 0", data));
+    add_step(ADDR_CTRL, 1'b0, 32'h0, OKAY, "CTRL after core reset at shift 2");
+    add_step(ADDR_STATUS, 1'b0, 32'h1, OKAY, "STATUS after core reset at shift 2");
+
+    // Software that sets only enable again gets shift 0
+    add_step(ADDR_CTRL, 1'b1, 32'h1, OKAY, "CTRL enable");
+    run_steps();
+    model.clear_llr_counts();
+    queue_run(2);
+    wait_done();
+    report_scale("after core reset, LLRCFG not rewritten", 1'b0);
+    add_step(ADDR_CTRL, 1'b1, 32'h0, OKAY, "CTRL write");
+    run_steps();
+    idle_wait("after the run at shift 0");
+
+    // A second core reset while idle, with an LLRCFG write as the first access after it
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1) begin
+        rst_n = 1'b0;
+        model.reset_stream();
+        model.llr_shift = 0;
+        cycles(10);
+        release_core_reset();
+        single_access(ADDR_LLRCFG, 1'b1, 32'h1, 3'b010, response, data);
+        $display("LLRCFG write as the first access after core reset: %s", response_name(response));
+        if (response == OKAY)
+          model.llr_shift = 1;
+        served_read(ADDR_LLRCFG, data);
+        if (data !== 32'(model.llr_shift))
+          fail($sformatf("LLRCFG reads %h after a first write that ended %s", data, response_name(response)));
+      end
+      scaled_run(2 + round, 2 - round, 1'b0);
+      report_scale((round == 0) ? "after core reset, LLRCFG written again" : "after the second core reset", 1'b1);
+    end
+  endtask
+
+  // llrcfg runs the three parts in one run; each also runs alone
+  task automatic run_llr_parts(string name);
+    bit all;
+    all = (name == "llrcfg");
+    if (all || name == "llraccess")
+      llr_access();
+    if (all || name == "llrscale" || name == "llrreset")
+      load_scale_tables();
+    if (all || name == "llrscale")
+      llr_shift_sweep();
+    if (all || name == "llrreset")
+      llr_core_reset();
+  endtask
+
   // Main
   initial begin : main
     longint seed;
@@ -1558,6 +1892,7 @@
       "malformed": run_malformed();
       "busy": run_busy();
       "tables": run_tables();
+      "llraccess", "llrscale", "llrreset", "llrcfg": run_llr_parts(test_name);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
