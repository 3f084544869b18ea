--- a/tb/cancan_sde_tb.sv
+++ b/tb/cancan_sde_tb.sv
@@ -2823,6 +2823,262 @@
       end
   endtask
 
+  // Unlock dropped by a second reset (unlockfabric, unlockcore)
+  // A write is the first access served after hresetn, so an unlock goes to
+  // the core ahead of it, and hresetn or rst_n falls again in the first two
+  // hclk cycles of its data phase. Just before, STATUS is written with other
+  // data, which the slave keeps as its held write data. The fall steps through
+  // both cycles, and the release before the write is moved by whole hclk
+  // cycles to set the phase of clk at the write's address edge.
+  localparam int DROP_FALLS = 16;
+  localparam realtime DROP_STEP = 0.25;
+  localparam int DROP_PHASES = 5;
+  localparam longint EDGE_MARGIN_PS = 10;
+  localparam longint HCLK_PERIOD_PS = longint'(HCLK_PERIOD * 1000.0);
+
+  longint clk_rise_ps = 0;
+  longint clk_fall_ps = 0;
+  longint clk_period_ps = 1;
+  longint hclk_edge_ps = 0;
+
+  // $realtime is taken alone into a real first, because Verilator scales
+  // it as an integer count of ns inside a larger expression.
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // Clock edge log
+  always @(posedge clk) begin : clk_rise_log
+    clk_period_ps = now_ps() - clk_rise_ps;
+    clk_rise_ps = now_ps();
+  end
+
+  always @(negedge clk) begin : clk_fall_log
+    clk_fall_ps = now_ps();
+  end
+
+  always @(posedge hclk or negedge hclk) begin : hclk_edge_log
+    hclk_edge_ps = now_ps();
+  end
+
+  function automatic bit off_edges(longint t);
+    longint rise_gap;
+    longint fall_gap;
+    longint hclk_gap;
+    rise_gap = (t - clk_rise_ps) % clk_period_ps;
+    fall_gap = (t - clk_fall_ps) % clk_period_ps;
+    hclk_gap = (t - hclk_edge_ps) % (HCLK_PERIOD_PS / 2);
+    return rise_gap >= EDGE_MARGIN_PS && rise_gap <= clk_period_ps - EDGE_MARGIN_PS
+           && fall_gap >= EDGE_MARGIN_PS && fall_gap <= clk_period_ps - EDGE_MARGIN_PS
+           && hclk_gap >= EDGE_MARGIN_PS && hclk_gap <= HCLK_PERIOD_PS / 2 - EDGE_MARGIN_PS;
+  endfunction
+
+  // Waits delay ns, or a few ps more where that instant lies on an edge of
+  // either clock, because Verilator races a reset that changes there.
+  task automatic wait_off_edges(realtime delay);
+    longint target;
+    target = now_ps() + longint'(delay * 1000.0);
+    while (!off_edges(target))
+      target += 2 * EDGE_MARGIN_PS;
+    #(real'(target - now_ps()) / 1000.0);
+  endtask
+
+  // Time from t to the next rising clk edge, 0 on an edge
+  function automatic longint clk_phase(longint t);
+    return ((clk_rise_ps - t) % clk_period_ps + clk_period_ps) % clk_period_ps;
+  endfunction
+
+  // One write of the sweep. core selects rst_n for the second fall, and
+  // offset places it in ns after the write's address edge. phase (0 to 4)
+  // picks the fifth of a clk period after that edge in which clk should
+  // rise next, and the release is moved by whole hclk cycles to come nearest
+  // its middle. stood tells whether the word took the write, and clk_after
+  // is the phase reached.
+  task automatic unlock_drop_case(bit core, int address, realtime offset, int phase, output bit stood,
+                                  output longint clk_after);
+    int response;
+    int prior_shift;
+    int low_cycles;
+    bit is_llrcfg;
+    bit okay_first;
+    longint edge_ps;
+    longint target;
+    longint distance;
+    longint best;
+    longint address_ps;
+    longint fall_ps;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] prior;
+    logic [31:0] rdata;
+    logic [31:0] data;
+    string name;
+    string what;
+
+    // Old, new and prior values differ in the bits the word keeps
+    is_llrcfg = address == ADDR_LLRCFG;
+    if (is_llrcfg) begin
+      old_value = 32'(model.llr_shift);
+      new_value = 32'((model.llr_shift + traffic_random.range(1, 3)) % 4);
+      do
+        prior_shift = traffic_random.range(0, 3);
+      while (32'(prior_shift) == old_value || 32'(prior_shift) == new_value);
+      prior = (traffic_random.next() & 32'hffff_f8fc) | 32'(prior_shift);
+      name = "LLRCFG";
+    end else begin
+      old_value = model.read_word(address);
+      do
+        new_value = traffic_random.next();
+      while (new_value === old_value);
+      do
+        prior = traffic_random.next() & 32'hffff_f8ff;
+      while (prior === old_value || prior === new_value);
+      name = $sformatf("word %h", address);
+    end
+
+    // STATUS write with no clear bit set
+    single_access(ADDR_STATUS, 1'b1, prior, 3'b010, response, rdata);
+    if (response != OKAY)
+      fail($sformatf("unlock sweep, STATUS write of %h ended %s", prior, response_name(response)));
+
+    // hresetn pulse
+    @(posedge hclk);
+    edge_ps = now_ps();
+    wait_off_edges(0.5);
+    hresetn = 1'b0;
+    target = (2 * phase + 1) * clk_period_ps / (2 * DROP_PHASES);
+    best = clk_period_ps;
+    low_cycles = 3;
+    for (int cycles = 3; cycles < 13; cycles++) begin
+      distance = clk_phase(edge_ps + (cycles + 4) * HCLK_PERIOD_PS) - target;
+      if (distance < 0)
+        distance = -distance;
+      if (clk_period_ps - distance < distance)
+        distance = clk_period_ps - distance;
+      if (distance < best) begin
+        best = distance;
+        low_cycles = cycles;
+      end
+    end
+    repeat (low_cycles) @(posedge hclk);
+    wait_off_edges(DRIVE_DELAY);
+    hresetn = 1'b1;
+
+    // The bus process drives the address phase after the third edge, and the
+    // fourth takes it
+    repeat (2) @(posedge hclk);
+    #(DRIVE_DELAY);
+    okay_first = 1'b0;
+    fork
+      single_access(address, 1'b1, new_value, 3'b010, response, rdata);
+      begin
+        wait (bus_data_phase);
+        address_ps = now_ps();
+        clk_after = clk_phase(address_ps);
+        if (address_ps != edge_ps + (low_cycles + 4) * HCLK_PERIOD_PS)
+          fail("unlock sweep, the address phase was not taken at the fourth edge after the release");
+        wait_off_edges(offset);
+        fall_ps = now_ps() - address_ps;
+        if (core)
+          rst_n = 1'b0;
+        else
+          hresetn = 1'b0;
+        @(posedge hclk);
+        #(SETTLE_DELAY);
+        okay_first = hreadyout === 1'b1 && hresp === 1'b0;
+        repeat (2) @(posedge hclk);
+        wait_off_edges(DRIVE_DELAY);
+        if (core)
+          rst_n = 1'b1;
+        else
+          hresetn = 1'b1;
+      end
+    join
+    what = $sformatf("%s, %s falls %0.3f ns into the data phase, clk rises %0d ps after its first edge",
+                     core ? "unlockcore" : "unlockfabric", core ? "rst_n" : "hresetn", real'(fall_ps) / 1000.0,
+                     clk_after);
+
+    // Response
+    if (core) begin
+      model.core_reset();
+      if (response == OKAY && !okay_first)
+        fail($sformatf("%s: ended OKAY, but not in a cycle that began at the first hclk edge after the fall", what));
+      else if (response != OKAY && response != ERROR)
+        fail($sformatf("%s: ended %s", what, response_name(response)));
+    end else if (response != DROPPED) begin
+      fail($sformatf("%s: ended %s, expected dropped", what, response_name(response)));
+    end
+
+    // The word holds its old value or the one written, and LLRCFG is 0 after
+    // rst_n whatever the core did before
+    served_read(address, data);
+    stood = 1'b0;
+    if (is_llrcfg && core) begin
+      if (data !== 32'h0)
+        fail($sformatf("%s: LLRCFG reads %h after the core reset, expected 0", what, data));
+    end else begin
+      stood = data === register_value(address, new_value);
+      if (!stood && data !== register_value(address, old_value))
+        fail($sformatf("%s: %s reads %h, neither the old %h nor the written %h", what, name, data,
+                       register_value(address, old_value), register_value(address, new_value)));
+      else if (core && response == OKAY && !stood)
+        fail($sformatf("%s: ended OKAY but %s kept %h", what, name, data));
+    end
+
+    // The model follows the word read, so one fault is reported once
+    if (is_llrcfg)
+      model.llr_shift = int'(data[1:0]);
+    else
+      model.write_word(address, data);
+  endtask
+
+  task automatic unlock_drop_sweep(bit core);
+    int addresses [2];
+    int stood_count;
+    bit stood;
+    bit phase_seen [longint];
+    longint clk_after;
+    longint earliest;
+    longint latest;
+    longint start_ps;
+    logic [31:0] data;
+    string name;
+    name = core ? "unlockcore" : "unlockfabric";
+    bus_wait_limit = RESET_WAIT_LIMIT;
+    start_ps = now_ps();
+
+    // Known values at the start
+    served_read(ADDR_LLRCFG, data);
+    model.llr_shift = int'(data[1:0]);
+    data = traffic_random.next();
+    add_step(ADDR_LO + 12, 1'b1, data, OKAY, $sformatf("%s, LO word", name));
+    run_steps();
+    model.write_word(ADDR_LO + 12, data);
+
+    addresses = '{ADDR_LLRCFG, ADDR_LO + 12};
+    foreach (addresses[a]) begin
+      stood_count = 0;
+      earliest = clk_period_ps;
+      latest = 0;
+      phase_seen.delete();
+      for (int phase = 0; phase < DROP_PHASES; phase++)
+        for (int step = 0; step < DROP_FALLS; step++) begin
+          unlock_drop_case(core, addresses[a], DROP_STEP * (real'(step) + 0.5), phase, stood, clk_after);
+          stood_count += stood;
+          phase_seen[clk_after] = 1'b1;
+          if (clk_after < earliest)
+            earliest = clk_after;
+          if (clk_after > latest)
+            latest = clk_after;
+        end
+      $display("%s: %0d writes to %h, %0d stood; clk rose %0d to %0d ps after the address edge, %0d phases",
+               name, DROP_PHASES * DROP_FALLS, addresses[a], stood_count, earliest, latest, phase_seen.num());
+    end
+    $display("%s: sweep of %0.1f us", name, real'(now_ps() - start_ps) / 1.0e6);
+  endtask
+
   // Main
   initial begin : main
     longint seed;
@@ -2854,11 +3110,13 @@
         both_resets();
         run_reset_edges("coreedge");
         run_reset_window();
+        unlock_drop_sweep(1'b1);
       end
       "fabricreset": begin
         run_fabric_reset();
         both_resets();
         run_reset_edges("fabricedge");
+        unlock_drop_sweep(1'b0);
       end
       "busy": run_busy();
       "tables": run_tables();
@@ -2866,6 +3124,7 @@
       "malformed", "discard", "dropflag", "dropcross": run_discard_parts(test_name);
       "resetedges", "fabricedge", "coreedge", "coregates", "coresplit": run_reset_edges(test_name);
       "resetwindow": run_reset_window();
+      "unlockfabric", "unlockcore": unlock_drop_sweep(test_name == "unlockcore");
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
