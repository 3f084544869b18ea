`timescale 1ns/1ps
// Four-state reset check of cancan_sde's control outputs and register words
module xcheck_tb;

  localparam int BEATS = 8;
  localparam int IDLE_CYCLES = 40;
  localparam int TIMEOUT_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4705 clk = ~clk;

  initial begin : fabric_clock
    #0.313;
    forever #1.0 hclk = ~hclk;
  end

  logic [63:0] in_tdata = '0;
  logic [3:0]  in_tuser = '0;
  logic        in_tlast = 1'b0;
  logic        in_tvalid = 1'b0;
  wire         in_tready;
  wire  [35:0] out_tdata;
  wire  [2:0]  out_tuser;
  wire         out_tlast;
  wire         out_tvalid;
  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;

  assign hready = hreadyout;

  cancan_sde dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_tdata   (in_tdata),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (1'b1),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Watch of the control outputs
  bit armed = 1'b0;
  int samples = 0;
  int unknown = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAILED at %0t ps: %s", $time, message);
  endfunction

  string names [7] = '{"in_tready", "out_tvalid", "out_tuser", "out_tlast", "hreadyout", "hresp", "scan_out"};
  int    unknown_by_output [7] = '{default: 0};

  function automatic void watch(string clock);
    bit [6:0] seen;
    samples++;
    seen = {$isunknown(in_tready), $isunknown(out_tvalid), $isunknown(out_tuser), $isunknown(out_tlast),
            $isunknown(hreadyout), $isunknown(hresp), $isunknown(scan_out)};
    for (int i = 0; i < 7; i++)
      unknown_by_output[i] += seen[6 - i];
    if (seen != 0) begin
      unknown++;
      fail($sformatf("unknown after reset (%s low): in_tready %b out_tvalid %b out_tuser %b out_tlast %b hreadyout %b hresp %b scan_out %b",
                     clock, in_tready, out_tvalid, out_tuser, out_tlast, hreadyout, hresp, scan_out));
    end
  endfunction

  // Outputs change only after rising edges, so each falling edge samples a
  // settled cycle of its clock.
  always @(negedge clk) if (armed) watch("clk");
  always @(negedge hclk) if (armed) watch("hclk");

  // Register words with a reset value, read over the bus after reset and
  // again after traffic. The tables take no reset by design and are left
  // out. Before release 1.1 LLRCFG is unmapped and answers ERROR, which is
  // known too.
  localparam int REGISTERS = 3;
  string       register_names [REGISTERS] = '{"CTRL", "STATUS", "LLRCFG"};
  logic [12:0] register_addresses [REGISTERS] = '{13'h000, 13'h004, 13'h008};
  int          unknown_by_register [REGISTERS] = '{default: 0};
  int          reads = 0;
  int          unknown_reads = 0;

  task automatic wait_ready(output int waited);
    for (waited = 0; waited < TIMEOUT_CYCLES; waited++) begin
      @(negedge hclk);
      if (hready === 1'b1)
        break;
    end
  endtask

  // One AHB write, address phase then data phase
  task automatic bus_write(logic [12:0] address, logic [31:0] data);
    int waited;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    wait_ready(waited);
    if (waited == TIMEOUT_CYCLES)
      fail($sformatf("address phase of the write to %h never ended", address));
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    wait_ready(waited);
    if (waited == TIMEOUT_CYCLES)
      fail($sformatf("write of %h to %h never ended", data, address));
    else if (hresp !== 1'b0)
      fail($sformatf("write of %h to %h ended with hresp %b", data, address, hresp));
    else
      $display("write of %h to %h ended OKAY after %0d wait cycles", data, address, waited);
    @(posedge hclk);
    #0.1;
    hwdata = '0;
  endtask

  // One AHB read, address phase then data phase. The response and the
  // whole data word must be known.
  task automatic bus_read(int index, string moment);
    int waited;
    logic [12:0] address = register_addresses[index];
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    wait_ready(waited);
    if (waited == TIMEOUT_CYCLES)
      fail($sformatf("address phase of the read of %s never ended", register_names[index]));
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    wait_ready(waited);
    reads++;
    if (waited == TIMEOUT_CYCLES) begin
      fail($sformatf("read of %s (%h) %s never ended", register_names[index], address, moment));
    end else if ($isunknown({hresp, hrdata})) begin
      unknown_reads++;
      unknown_by_register[index]++;
      fail($sformatf("read of %s (%h) %s: hresp %b hrdata %h", register_names[index], address, moment, hresp, hrdata));
    end else begin
      $display("read of %s (%h) %s gave %h, %s after %0d wait cycles", register_names[index], address, moment,
               hrdata, hresp ? "ERROR" : "OKAY", waited);
    end
  endtask

  task automatic read_registers(string moment);
    for (int i = 0; i < REGISTERS; i++)
      bus_read(i, moment);
  endtask

  // A few beats of a run's first segment
  task automatic send_beats(int count);
    int waited;
    int taken = 0;
    for (int beat = 0; beat < count; beat++) begin
      @(posedge clk);
      #0.1;
      in_tdata = {16{4'(beat + 3)}};
      in_tuser = (beat == 0) ? 4'b0001 : 4'b0000;
      in_tlast = 1'b0;
      in_tvalid = 1'b1;
      for (waited = 0; waited < TIMEOUT_CYCLES; waited++) begin
        @(negedge clk);
        if (in_tready === 1'b1)
          break;
      end
      if (waited == TIMEOUT_CYCLES) begin
        fail($sformatf("beat %0d never taken", beat));
        break;
      end
      taken++;
    end
    @(posedge clk);
    #0.1;
    in_tvalid = 1'b0;
    $display("%0d of %0d beats taken by %0t ps", taken, count, $time);
  endtask

  // Both resets are held with the clocks running, since most registers
  // reset synchronously, and released apart between edges.
  initial begin : run
    repeat (12) @(posedge hclk);
    #0.2;
    rst_n = 1'b1;
    #1.7;
    hresetn = 1'b1;
    @(posedge clk);
    @(posedge hclk);
    armed = 1'b1;

    repeat (IDLE_CYCLES) @(posedge hclk);
    read_registers("after reset");
    bus_write(13'h000, 32'h1);
    send_beats(BEATS);
    repeat (IDLE_CYCLES) @(posedge hclk);
    read_registers("after the beats");

    $display("%0d samples, %0d with an unknown control output, %0d failures", samples, unknown, failures);
    $display("%0d register reads, %0d with an unknown response or data", reads, unknown_reads);
    for (int i = 0; i < 7; i++)
      if (unknown_by_output[i] != 0)
        $display("  %s unknown in %0d samples", names[i], unknown_by_output[i]);
    for (int i = 0; i < REGISTERS; i++)
      if (unknown_by_register[i] != 0)
        $display("  %s unknown in %0d reads", register_names[i], unknown_by_register[i]);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule
