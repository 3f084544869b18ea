`timescale 1ns/1ps
// Scan shift test of the stitched netlist: a pseudo-random flush of every chain
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;

  // Both clocks run at 5 ns, hclk a quarter period behind clk.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #2.5 clk = ~clk;

  initial begin : fabric_clock
    #1.25;
    forever #2.5 hclk = ~hclk;
  end

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  cancan_sde dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_tdata   (64'd0),
    .in_tuser   (4'd0),
    .in_tlast   (1'b0),
    .in_tvalid  (1'b0),
    .in_tready  (),
    .out_tdata  (),
    .out_tuser  (),
    .out_tlast  (),
    .out_tvalid (),
    .out_tready (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (13'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain table from the netlist trace: index, length, inversion, on hclk
  int length [CHAINS];
  bit invert [CHAINS];
  bit on_hclk [CHAINS];
  int pattern_bits = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][$];
  bit loaded = 1'b0;
  bit finished [CHAINS] = '{default: 1'b0};

  initial begin : load_chains
    string path;
    int table_file;
    int index, chain_length, chain_invert, chain_on_hclk;
    int rows;
    int longest;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table: give +chains=FILE");
    table_file = $fopen(path, "r");
    if (table_file == 0)
      $fatal(1, "cannot open the chain table %s", path);
    rows = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      length[i] = 0;
    while ($fscanf(table_file, "%d %d %d %d", index, chain_length, chain_invert, chain_on_hclk) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length <= 0)
        $fatal(1, "bad row in %s: chain %0d length %0d", path, index, chain_length);
      length[index] = chain_length;
      invert[index] = chain_invert[0];
      on_hclk[index] = chain_on_hclk[0];
      rows++;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(table_file);
    for (int i = 0; i < CHAINS; i++)
      if (length[i] == 0)
        $fatal(1, "chain %0d is missing from %s (%0d rows)", i, path, rows);

    // The pattern is longer than the longest chain, so every flop holds
    // both values during the flush.
    pattern_bits = longest + EXTRA_BITS;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1357_9bdf ^ (32'(c + 1) * 32'h9e37_79b9);
      for (int b = 0; b < pattern_bits; b++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c].push_back(state[31]);
      end
      checked[c] = 0;
      mismatches[c] = 0;
    end
    loaded = 1'b1;
  end

  task automatic falling_edge(int c);
    if (on_hclk[c])
      @(negedge hclk);
    else
      @(negedge clk);
  endtask

  // Each chain takes a new bit on every falling edge of its clock and, once
  // the first bit has passed all its flops, shows bit e - length at scan_out
  // after rising edge e.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    initial begin : shift
      bit expected;
      wait (loaded);
      scan_in[c] = pattern[c][0];
      for (int e = 1; e < pattern_bits + length[c]; e++) begin
        falling_edge(c);
        if (e >= length[c]) begin
          expected = pattern[c][e - length[c]] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 5)
              $display("FAILED chain %0d: bit %0d at scan_out is %b after edge %0d, expected %b",
                       c, e - length[c], scan_out[c], e, expected);
          end
        end
        scan_in[c] = (e < pattern_bits) ? pattern[c][e] : 1'b0;
      end
      finished[c] = 1'b1;
    end
  end

  initial begin : report
    int failures;
    failures = 0;
    wait (loaded);
    for (int c = 0; c < CHAINS; c++)
      wait (finished[c]);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d on %s: length %0d, inversion %0d, %0d bits checked, %0d mismatches",
               c, on_hclk[c] ? "hclk" : "clk", length[c], invert[c], checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] != pattern_bits)
        failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
