`timescale 1ns/1ps
// Self-checking top-level testbench of cancan_sde
module cancan_sde_tb;
  import cancan_sde_model_pkg::*;

  localparam int LATENCY_LIMIT = 18;
  localparam int TRANSFERS_PER_SEGMENT = 1366;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int DROPPED = 2;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_TLAST_EARLY = 1;
  localparam int FAULT_TLAST_MISSING = 2;
  localparam int FAULT_FIRST_MID = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_STALL = 1;
  localparam int READY_WAIT_VALID = 2;

  // Small xorshift generator, so that every simulator draws the same stimulus
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef struct {
    int          address;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int          response;
  } access_t;

  // Clocks and resets
  real  period_ns = 0.941;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin : core_clock
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - low_ns) clk = 1'b1;
      #(low_ns) clk = 1'b0;
    end
  end

  // The fabric clock is offset by 313 ps so that its edges drift across clk's
  initial begin : fabric_clock
    #0.313;
    forever #1.0 hclk = ~hclk;
  end

  // Ports
  logic [63:0] in_tdata = '0;
  logic [3:0]  in_tuser = '0;
  logic        in_tlast = 1'b0;
  logic        in_tvalid = 1'b0;
  wire         in_tready;
  wire  [35:0] out_tdata;
  wire  [2:0]  out_tuser;
  wire         out_tlast;
  wire         out_tvalid;
  logic        out_tready = 1'b1;
  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;
  logic        hready_force = 1'b0;
  logic        hready_hold = 1'b0;

  // The bus ready is this slave's own, unless another slave's data phase ends
  // (hready_force) or has wait states (hready_hold)
  assign hready = hready_force | (hreadyout & !hready_hold);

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
    .out_tready (out_tready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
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

  // Tasks change inputs this long after an edge, because Verilator lets a
  // suspended task's non-blocking writes reach clocked blocks at the same edge
  localparam realtime DRIVE_DELAY = 0.1;

  // Bench state
  string test_name = "workload";
  int    failures = 0;
  bit    armed = 1'b0;
  cancan_sde_model model = new();
  random_source traffic_random;
  random_source ready_random;
  random_source bus_random;

  beat_t beats [$];
  int    accept_edge [$];
  int    next_beat = 0;
  int    offered = 0;
  int    accepted_count = 0;
  int    gap_left = 0;
  int    gap_percent = 0;
  int    long_gap_percent = 0;
  bit    forbid_accept = 1'b0;
  int    forbid_from = 0;

  int    edge_count = 0;
  int    release_edges = 0;
  bit    out_held = 1'b0;
  logic [39:0] held_value = '0;
  bit    offer_open = 1'b0;
  int    offer_edge = 0;
  int    transfer_count = 0;
  int    cells_checked = 0;
  int    first_transfer_edge = -1;
  int    last_transfer_edge = -1;
  int    worst_latency = -1;
  bit    latency_check = 1'b1;
  bit    group_check = 1'b0;
  int    segment_transfers [int];
  int    segment_end_edge [int];
  int    unexpected_cells = 0;

  // out_tready in the stall run, one entry a cycle: bit 0 low, bit 1 directed
  bit    window_open = 1'b0;
  bit [1:0] ready_trace [$];
  int    window_end = 0;

  int    ready_mode = READY_HIGH;
  bit    sweep_active = 1'b0;
  bit    sweep_low = 1'b0;
  bit    ready_directed = 1'b0;
  bit    burst_is_low = 1'b0;
  int    burst_left = 0;

  access_t bus_list [$];
  bit    bus_data_phase = 1'b0;
  bit    bus_data_active = 1'b0;
  bit    bus_data_write = 1'b0;
  bit    bus_error_first = 1'b0;
  int    fabric_release_edges = 0;

  // Failure report, with the first ones printed in full
  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("FAILED [%s] at %0t ps: %s", test_name, $time, message);
  endfunction

  task automatic finish_bench();
    if (model.expected.size() != 0)
      fail($sformatf("%0d expected cells never came out, next is segment %0d cell %0d",
                     model.expected.size(), model.expected[0].segment, model.expected[0].index));
    $display("cells checked %0d, transfers %0d, failures %0d", cells_checked, transfer_count, failures);
    $display("cells lost %0d, unexpected %0d", model.expected.size(), unexpected_cells);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin : watchdog
    #200000.0;
    fail("watchdog: the run did not end within 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  // Stream driver
  always @(posedge clk) begin : stream_driver
    bit taken;
    taken = in_tvalid && in_tready;
    if (taken) begin
      accept_edge[offered] = edge_count;
      accepted_count++;
      if (forbid_accept && offered >= forbid_from)
        fail($sformatf("beat %0d accepted while enable is clear and no run is open", offered));
      if (gap_percent > 0 && traffic_random.chance(gap_percent))
        gap_left = traffic_random.range(1, 8);
      if (long_gap_percent > 0 && traffic_random.chance(long_gap_percent))
        gap_left = traffic_random.range(20, 120);
    end

    // An offered beat stays on the port until it is taken
    if (!in_tvalid || taken) begin
      if (gap_left == 0 && next_beat < beats.size()) begin
        in_tdata <= beats[next_beat].data;
        in_tuser <= beats[next_beat].user;
        in_tlast <= beats[next_beat].last;
        in_tvalid <= 1'b1;
        offered = next_beat;
        next_beat++;
      end else begin
        if (gap_left > 0)
          gap_left--;
        in_tvalid <= 1'b0;
        in_tdata <= {traffic_random.next(), traffic_random.next()};
        in_tuser <= 4'(traffic_random.next());
        in_tlast <= traffic_random.chance(50);
      end
    end
  end

  // Decoder side
  always @(posedge clk) begin : ready_driver
    case (ready_mode)
      READY_STALL: begin
        if (burst_left == 0) begin
          burst_is_low = !burst_is_low;
          if (burst_is_low)
            burst_left = ready_random.chance(6) ? ready_random.range(30, 90) : ready_random.range(1, 16);
          else
            burst_left = ready_random.range(1, 10);
        end
        burst_left--;
        out_tready <= sweep_active ? !sweep_low : !burst_is_low;
        ready_directed <= sweep_active;
      end
      READY_WAIT_VALID:
        out_tready <= out_tvalid && !out_tready && ready_random.chance(70);
      default:
        out_tready <= 1'b1;
    endcase
  end

  // Scoring of one output transfer
  function automatic void score_transfer();
    int   count;
    int   latency;
    int   above_edge;
    cell_t first_entry;
    cell_t entry;
    logic [11:0] seen;

    count = out_tuser[2] ? 3 : (out_tuser[1] ? 2 : 1);
    for (int k = 0; k < count; k++) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected cell in lane %0d (data %h)", k, out_tdata[12 * k +: 12]));
        unexpected_cells += count - k;
        return;
      end
      entry = model.expected.pop_front();
      if (k == 0)
        first_entry = entry;
      else if (entry.segment != first_entry.segment)
        fail($sformatf("transfer holds cells of segments %0d and %0d", first_entry.segment, entry.segment));
      seen = out_tdata[12 * k +: 12];
      if (seen !== entry.llr)
        fail($sformatf("segment %0d cell %0d lane %0d: expected %h seen %h",
                       entry.segment, entry.index, k, entry.llr, seen));
      cells_checked++;
      if (entry.above_beat >= 0) begin
        above_edge = accept_edge[entry.above_beat];
        if (above_edge < 0)
          fail($sformatf("segment %0d cell %0d came out before its above beat was taken",
                         entry.segment, entry.index));
        latency = offer_edge - above_edge;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency_check && latency > LATENCY_LIMIT)
          fail($sformatf("segment %0d cell %0d: latency %0d cycles", entry.segment, entry.index, latency));
      end
    end

    if (entry.index == 4095)
      segment_end_edge[entry.segment] = edge_count;
    if (out_tlast !== (entry.index == 4095))
      fail($sformatf("out_tlast %b on the transfer ending with segment %0d cell %0d",
                     out_tlast, entry.segment, entry.index));
    if (group_check && (first_entry.index % 3 != 0 || count != ((first_entry.index == 4095) ? 1 : 3)))
      fail($sformatf("segment %0d: transfer of %0d cells from cell %0d with the flash side always valid",
                     first_entry.segment, count, first_entry.index));
    if (segment_transfers.exists(first_entry.segment))
      segment_transfers[first_entry.segment]++;
    else
      segment_transfers[first_entry.segment] = 1;
    if (first_transfer_edge < 0)
      first_transfer_edge = edge_count;
    last_transfer_edge = edge_count;
    transfer_count++;
  endfunction

  // Stream monitor, on values sampled before each clk edge
  always @(posedge clk) begin : stream_monitor
    edge_count <= edge_count + 1;

    if (armed) begin
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %h", scan_out));
      if (!rst_n) begin
        if (in_tready !== 1'b0 || out_tvalid !== 1'b0)
          fail($sformatf("in_tready %b out_tvalid %b in core reset", in_tready, out_tvalid));
        out_held = 1'b0;
        offer_open = 1'b0;
        release_edges = 0;
      end else begin
        if (release_edges < 2 && in_tready !== 1'b0)
          fail($sformatf("in_tready high at edge %0d after core reset", release_edges + 1));
        release_edges++;
      end
      if (in_tready !== 1'b0 && in_tready !== 1'b1)
        fail("in_tready unknown");

      if (out_tvalid !== 1'b1) begin
        if (out_tvalid !== 1'b0)
          fail("out_tvalid unknown");
        if (out_tdata !== '0 || out_tuser !== '0 || out_tlast !== 1'b0)
          fail($sformatf("outputs not 0 while out_tvalid is 0: tdata %h tuser %b tlast %b",
                         out_tdata, out_tuser, out_tlast));
        if (out_held && rst_n)
          fail("out_tvalid fell without a transfer");
        out_held = 1'b0;
        offer_open = 1'b0;
      end else begin
        if (out_tuser !== 3'b001 && out_tuser !== 3'b011 && out_tuser !== 3'b111)
          fail($sformatf("out_tuser %b", out_tuser));
        else if ((out_tuser[1] == 1'b0 && out_tdata[35:12] !== '0) || (out_tuser[2] == 1'b0 && out_tdata[35:24] !== '0))
          fail($sformatf("invalid cells not 0: tdata %h tuser %b", out_tdata, out_tuser));
        if (out_held && {out_tdata, out_tuser, out_tlast} !== held_value)
          fail($sformatf("transfer changed while stalled: %h became %h", held_value, {out_tdata, out_tuser, out_tlast}));
        if (!offer_open) begin
          offer_open = 1'b1;
          offer_edge = edge_count - 1;
        end
        if (out_tready === 1'b1) begin
          score_transfer();
          out_held = 1'b0;
          offer_open = 1'b0;
        end else begin
          out_held = 1'b1;
          held_value = {out_tdata, out_tuser, out_tlast};
        end
      end
    end

    // Stall window: the cycles after the edge that takes the first beat
    if (window_open) begin
      ready_trace.push_back({ready_directed, out_tready !== 1'b1});
      if (out_tvalid === 1'b1 && out_tready === 1'b1)
        window_end = ready_trace.size();
    end else if (ready_mode == READY_STALL && in_tvalid === 1'b1 && in_tready === 1'b1) begin
      window_open = 1'b1;
    end
  end

  // Bus monitor: AHB-Lite response rules and zero data outside read completion
  always @(posedge hclk) begin : bus_monitor
    if (armed) begin
      if (!hresetn) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b in fabric reset", hreadyout, hresp));
        if (hrdata !== '0)
          fail($sformatf("hrdata %h in fabric reset", hrdata));
        bus_data_active = 1'b0;
        bus_error_first = 1'b0;
        fabric_release_edges = 0;
      end else begin
        fabric_release_edges++;
        if (!bus_data_active) begin
          if (fabric_release_edges > 4 && hreadyout !== 1'b1)
            fail("hreadyout low with no data phase");
          if (hresp !== 1'b0)
            fail("hresp high with no data phase");
          if (hrdata !== '0)
            fail($sformatf("hrdata %h with no data phase", hrdata));
        end else begin
          if (hreadyout !== 1'b1 && hreadyout !== 1'b0)
            fail("hreadyout unknown");
          if (bus_error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
            fail($sformatf("ERROR response: second cycle has hreadyout %b hresp %b", hreadyout, hresp));
          if (hresp === 1'b1 && hreadyout === 1'b1 && !bus_error_first)
            fail("ERROR response ended without its first cycle");
          if (hrdata !== '0 && !(hreadyout === 1'b1 && hresp === 1'b0 && !bus_data_write))
            fail($sformatf("hrdata %h outside the last cycle of a read", hrdata));
        end
        bus_error_first = bus_data_active && hresp === 1'b1 && hreadyout === 1'b0;
        if (hready) begin
          bus_data_active = hsel && htrans[1];
          bus_data_write = hwrite;
        end
      end
    end
  end

  // Bus master
  function automatic access_t make_access(int address, bit write, logic [31:0] data, logic [2:0] size = 3'b010);
    access_t access;
    access.address = address;
    access.write = write;
    access.size = size;
    access.wdata = data;
    access.rdata = '0;
    access.response = -1;
    return access;
  endfunction

  task automatic drive_idle();
    hsel = bus_random.chance(50);
    haddr = 13'(bus_random.next());
    htrans = 2'b00;
    hwrite = bus_random.chance(50);
    hsize = 3'(bus_random.next());
    hburst = 3'(bus_random.next());
  endtask

  task automatic drive_address(int index, bit burst);
    hsel = 1'b1;
    haddr = 13'(bus_list[index].address);
    htrans = (burst && index > 0) ? 2'b11 : 2'b10;
    hwrite = bus_list[index].write;
    hsize = bus_list[index].size;
    hburst = burst ? 3'b001 : 3'b000;
    hprot = 4'(bus_random.next());
  endtask

  // Runs bus_list in bus order, with address and data phases overlapped
  task automatic bus_run(bit burst);
    int count;
    int address_index;
    int data_index;
    int issued;
    int wait_cycles;
    count = bus_list.size();
    @(posedge hclk);
    #(DRIVE_DELAY);
    drive_address(0, burst);
    address_index = 0;
    issued = 1;
    data_index = -1;
    wait_cycles = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        if (data_index >= 0)
          bus_list[data_index].response = DROPPED;
        for (int i = address_index; i >= 0 && i < count; i++)
          bus_list[i].response = DROPPED;
        bus_data_phase = 1'b0;
        #(DRIVE_DELAY);
        drive_idle();
        return;
      end
      if (!hready) begin
        wait_cycles++;
        if (wait_cycles > 400) begin
          fail($sformatf("bus access to %h never ended", bus_list[data_index].address));
          finish_bench();
        end
        continue;
      end
      wait_cycles = 0;
      if (data_index >= 0) begin
        bus_list[data_index].response = hresp ? ERROR : OKAY;
        bus_list[data_index].rdata = hrdata;
      end
      data_index = address_index;
      address_index = -1;
      bus_data_phase = (data_index >= 0);
      #(DRIVE_DELAY);
      if (data_index >= 0 && bus_list[data_index].write)
        hwdata = bus_list[data_index].wdata;
      else
        hwdata = bus_random.next();
      if (issued < count) begin
        drive_address(issued, burst);
        address_index = issued;
        issued++;
      end else begin
        drive_idle();
      end
      if (data_index < 0)
        break;
    end
  endtask

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      DROPPED: return "dropped";
      default: return "none";
    endcase
  endfunction

  task automatic bus_write(int address, logic [31:0] data, output int response, input logic [2:0] size = 3'b010);
    bus_list.delete();
    bus_list.push_back(make_access(address, 1'b1, data, size));
    bus_run(1'b0);
    response = bus_list[0].response;
  endtask

  task automatic bus_read(int address, output logic [31:0] data, output int response, input logic [2:0] size = 3'b010);
    bus_list.delete();
    bus_list.push_back(make_access(address, 1'b0, '0, size));
    bus_run(1'b0);
    data = bus_list[0].rdata;
    response = bus_list[0].response;
  endtask

  task automatic expect_write(int address, logic [31:0] data, int wanted, string what);
    int response;
    bus_write(address, data, response);
    if (response != wanted)
      fail($sformatf("%s: write %h to %h ended %s, expected %s", what, data, address,
                     response_name(response), response_name(wanted)));
    if (response == OKAY && is_table_address(address))
      model.write_word(address, data);
  endtask

  task automatic expect_error_read(int address, string what, input logic [2:0] size = 3'b010);
    int response;
    logic [31:0] data;
    bus_read(address, data, response, size);
    if (response != ERROR)
      fail($sformatf("%s: read of %h ended %s, expected ERROR", what, address, response_name(response)));
  endtask

  task automatic expect_read(int address, logic [31:0] wanted, string what);
    int response;
    logic [31:0] data;
    bus_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("%s: read of %h ended %s", what, address, response_name(response)));
    else if (data !== wanted)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, wanted));
  endtask

  // Reads a register until it is served, to cover the time the core takes to leave reset
  task automatic read_when_served(int address, output logic [31:0] data);
    int response;
    for (int tries = 0; tries < 40; tries++) begin
      bus_read(address, data, response);
      if (response == OKAY)
        return;
    end
    fail($sformatf("read of %h still ERROR after 40 tries", address));
  endtask

  // Burst of table words, each of which must end OKAY
  task automatic write_words(int address, logic [31:0] words [$]);
    bus_list.delete();
    foreach (words[i])
      bus_list.push_back(make_access(address + 4 * i, 1'b1, words[i]));
    bus_run(1'b1);
    foreach (words[i]) begin
      if (bus_list[i].response != OKAY)
        fail($sformatf("table write to %h ended %s", address + 4 * i, response_name(bus_list[i].response)));
      else
        model.write_word(address + 4 * i, words[i]);
    end
  endtask

  task automatic check_words(int address, int count, string what);
    bus_list.delete();
    for (int i = 0; i < count; i++)
      bus_list.push_back(make_access(address + 4 * i, 1'b0, '0));
    bus_run(1'b1);
    for (int i = 0; i < count; i++) begin
      if (bus_list[i].response != OKAY)
        fail($sformatf("%s: read of %h ended %s", what, address + 4 * i, response_name(bus_list[i].response)));
      else if (bus_list[i].rdata !== model.read_word(address + 4 * i))
        fail($sformatf("%s: read of %h gave %h, expected %h", what, address + 4 * i,
                       bus_list[i].rdata, model.read_word(address + 4 * i)));
    end
  endtask

  task automatic check_small_tables(string what);
    check_words(ADDR_UP, 8, what);
    check_words(ADDR_LO, 8, what);
    check_words(ADDR_BL, 16, what);
    check_words(ADDR_PR, 32, what);
  endtask

  task automatic check_lt_rows(int first_row, int rows, string what);
    for (int r = first_row; r < first_row + rows; r++)
      check_words(ADDR_LT + 64 * r, 16, what);
  endtask

  task automatic set_ctrl(logic [31:0] value);
    expect_write(ADDR_CTRL, value, OKAY, "CTRL");
  endtask

  task automatic check_status(bit idle, bit run_open, bit frame, bit first, string what);
    expect_read(ADDR_STATUS, {22'b0, first, frame, 6'b0, run_open, idle}, what);
  endtask

  task automatic wait_idle(string what);
    int response;
    logic [31:0] data;
    for (int tries = 0; tries < 60; tries++) begin
      bus_read(ADDR_STATUS, data, response);
      if (response == OKAY && data[0])
        return;
    end
    fail($sformatf("%s: STATUS never showed idle", what));
  endtask

  // Random table contents
  task automatic load_tables();
    logic [31:0] words [$];
    int prior_top;

    words.delete();
    for (int i = 0; i < 8; i++)
      words.push_back(traffic_random.next());
    write_words(ADDR_UP, words);
    words.delete();
    for (int i = 0; i < 8; i++)
      words.push_back(traffic_random.next());
    write_words(ADDR_LO, words);
    words.delete();
    for (int i = 0; i < 16; i++)
      words.push_back(traffic_random.next());
    write_words(ADDR_BL, words);

    // One set spans the whole range, so that metrics saturate; the others are smaller
    words.delete();
    for (int p = 0; p < 4; p++) begin
      prior_top = (p == 0) ? 63 : traffic_random.range(8, 40);
      for (int s = 0; s < 8; s++)
        words.push_back({traffic_random.next() & 32'hffff_ffc0, 6'(traffic_random.range(0, prior_top))});
    end
    write_words(ADDR_PR, words);

    for (int r = 0; r < 64; r++)
      for (int half = 0; half < 2; half++) begin
        words.delete();
        for (int i = 0; i < 8; i++)
          words.push_back(traffic_random.next());
        write_words(ADDR_LT + 64 * r + 32 * half, words);
      end
  endtask

  // Stimulus
  task automatic queue_segment(bit first, bit last, logic [1:0] prior, int fault = FAULT_NONE, int fault_beat = 0);
    beat_t beat;
    for (int b = 0; b < 256; b++) begin
      beat.data = {traffic_random.next(), traffic_random.next()};
      beat.user = (b == 0) ? {prior, last, first} : {3'(traffic_random.next()), 1'b0};
      beat.last = (b == 255);
      if (fault == FAULT_TLAST_EARLY && b == fault_beat)
        beat.last = 1'b1;
      if (fault == FAULT_TLAST_MISSING && b == 255)
        beat.last = 1'b0;
      if (fault == FAULT_FIRST_MID && b == fault_beat)
        beat.user[0] = 1'b1;
      beats.push_back(beat);
      accept_edge.push_back(-1);
      model.feed(beat, beats.size() - 1);
    end
  endtask

  logic [1:0] last_prior = 2'd0;

  function automatic logic [1:0] new_prior();
    last_prior = last_prior + 2'(traffic_random.range(1, 3));
    return last_prior;
  endfunction

  // A run of wordlines, each with a prior set other than the one before
  task automatic queue_run(int wordlines);
    for (int w = 0; w < wordlines; w++)
      queue_segment(w == 0, w == wordlines - 1, new_prior());
  endtask

  task automatic queue_stray_beats(int count);
    beat_t beat;
    for (int b = 0; b < count; b++) begin
      beat.data = {traffic_random.next(), traffic_random.next()};
      beat.user = {3'(traffic_random.next()), 1'b0};
      beat.last = traffic_random.chance(10);
      beats.push_back(beat);
      accept_edge.push_back(-1);
      model.feed(beat, beats.size() - 1);
    end
  endtask

  // Waits until at most cells_left expected cells remain (and every queued beat is taken)
  task automatic wait_left(int cells_left, bit include_input);
    int quiet;
    int last_progress;
    quiet = 0;
    last_progress = accepted_count + transfer_count;
    while (model.expected.size() > cells_left || (include_input && accepted_count < beats.size())) begin
      @(posedge clk);
      if (accepted_count + transfer_count != last_progress) begin
        last_progress = accepted_count + transfer_count;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 5000) begin
        fail($sformatf("no progress for 5000 cycles: %0d cells and %0d beats outstanding",
                       model.expected.size(), beats.size() - accepted_count));
        finish_bench();
      end
    end
  endtask

  task automatic wait_done();
    wait_left(0, 1'b1);
    repeat (40) @(posedge clk);
  endtask

  // Recomputes the expected cells of beats not yet taken, from no run open
  function automatic void refeed_pending();
    model.reset_stream();
    for (int i = accepted_count; i < beats.size(); i++)
      model.feed(beats[i], i);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Power-up: both resets asserted together, released apart and between edges
  task automatic power_up();
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #3.0;
    armed = 1'b1;
    #20.137;
    rst_n = 1'b1;
    #1.71;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  task automatic start_traffic();
    load_tables();
    set_ctrl(32'h1);
  endtask

  // Runs
  task automatic run_workload();
    int seg_first;
    real throughput;
    group_check = 1'b1;
    start_traffic();
    seg_first = beats.size();
    queue_run(12);
    wait_done();

    if (accept_edge[seg_first + 255] - accept_edge[seg_first] != 255)
      fail($sformatf("first segment took %0d cycles for 256 beats",
                     accept_edge[seg_first + 255] - accept_edge[seg_first] + 1));
    foreach (segment_transfers[s])
      if (segment_transfers[s] != TRANSFERS_PER_SEGMENT)
        fail($sformatf("segment %0d took %0d transfers", s, segment_transfers[s]));
    if (segment_transfers.num() != 12)
      fail($sformatf("%0d segments decoded, expected 12", segment_transfers.num()));
    if (transfer_count != last_transfer_edge - first_transfer_edge + 1)
      fail($sformatf("%0d transfers over %0d cycles: passes did not follow without a gap",
                     transfer_count, last_transfer_edge - first_transfer_edge + 1));

    throughput = real'(cells_checked) / (real'(last_transfer_edge - first_transfer_edge + 1) * period_ns);
    $display("FIGURE throughput_gcells %0.4f", throughput);
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  task automatic ready_sweep();
    int lengths [3];
    int seen;
    lengths = '{1, 2, 4};
    seen = 0;
    sweep_low = 1'b0;
    sweep_active = 1'b1;
    foreach (lengths[i])
      for (int offset = 0; offset < 18; offset++) begin
        do begin
          @(posedge clk);
          if (out_tvalid === 1'b1 && out_tready)
            seen++;
        end while (!(out_tvalid === 1'b1 && out_tready && seen % 16 == 0));
        repeat (offset) @(posedge clk);
        #(DRIVE_DELAY);
        sweep_low = 1'b1;
        repeat (lengths[i]) @(posedge clk);
        #(DRIVE_DELAY);
        sweep_low = 1'b0;
        repeat (24) @(posedge clk);
      end
    sweep_active = 1'b0;
  endtask

  // Count, mean, max and bins of run lengths
  function automatic void print_lengths(string what, int lengths [$], int upper [$]);
    int counts [$];
    int total;
    int longest;
    int first;
    bit binned;
    total = 0;
    longest = 0;
    foreach (upper[b])
      counts.push_back(0);
    foreach (lengths[i]) begin
      total += lengths[i];
      if (lengths[i] > longest)
        longest = lengths[i];
      binned = 1'b0;
      for (int b = 0; b < upper.size() && !binned; b++)
        if (lengths[i] <= upper[b]) begin
          counts[b]++;
          binned = 1'b1;
        end
      if (!binned)
        fail($sformatf("%s: one of %0d cycles, longer than the driver draws", what, lengths[i]));
    end
    $display("%s: %0d, mean %0.2f cycles, max %0d", what, lengths.size(),
             (lengths.size() > 0) ? real'(total) / real'(lengths.size()) : 0.0, longest);
    first = 1;
    foreach (upper[b]) begin
      if (first == 1 && upper[b] == 1)
        $display("  1 cycle: %0d", counts[b]);
      else if (first == upper[b])
        $display("  %0d cycles: %0d", first, counts[b]);
      else
        $display("  %0d to %0d cycles: %0d", first, upper[b], counts[b]);
      first = upper[b] + 1;
    end
  endfunction

  // Stall figures over the window
  function automatic void report_stall(int queued_cells);
    int random_low;
    int directed_low;
    int directed_cycles;
    int pulses;
    int length;
    bit [1:0] level;
    int low_bursts [$];
    int high_stretches [$];
    int low_bins [$];
    int high_bins [$];
    real random_percent;
    real total_percent;

    // Runs of one level from one source
    random_low = 0;
    directed_low = 0;
    directed_cycles = 0;
    pulses = 0;
    length = 0;
    level = 2'b00;
    for (int i = 0; i <= window_end; i++) begin
      if (i > 0 && (i == window_end || ready_trace[i] != level)) begin
        case (level)
          2'b01: low_bursts.push_back(length);
          2'b00: high_stretches.push_back(length);
          2'b11: pulses++;
          default: ;
        endcase
        length = 0;
      end
      if (i < window_end) begin
        level = ready_trace[i];
        length++;
        if (level == 2'b01)
          random_low++;
        if (level[1])
          directed_cycles++;
        if (level == 2'b11)
          directed_low++;
      end
    end

    $display("stall window: %0d cycles, from the clk edge that takes the first input beat (not counted) to the edge that takes the last output transfer (counted)",
             window_end);
    if (window_end == 0) begin
      fail("stall window is empty");
      return;
    end
    random_percent = 100.0 * real'(random_low) / real'(window_end);
    total_percent = 100.0 * real'(random_low + directed_low) / real'(window_end);
    $display("out_tready low from random bursts: %0d cycles, %0.2f%%", random_low, random_percent);
    $display("out_tready low from directed pulses: %0d cycles in %0d pulses, %0.2f%% (the sweep drove %0d cycles of the window)",
             directed_low, pulses, 100.0 * real'(directed_low) / real'(window_end), directed_cycles);
    $display("FIGURE ready_low_pct %0.2f", random_percent);
    $display("out_tready low in total, bursts and pulses: %0.2f%%", total_percent);
    if (random_percent < 30.0)
      fail($sformatf("out_tready low from random bursts on only %0.2f%% of the window", random_percent));

    // Bins end at the lengths that the driver draws
    low_bins = '{1, 2, 4, 8, 16, 29, 60, 90};
    high_bins = '{1, 2, 4, 7, 10};
    print_lengths("random low bursts", low_bursts, low_bins);
    print_lengths("random high stretches", high_stretches, high_bins);

    $display("stall run: %0d cells queued, %0d checked in %0d transfers, %0d left expected, %0d unexpected",
             queued_cells, cells_checked, transfer_count, model.expected.size(), unexpected_cells);
    if (model.expected.size() != 0 || unexpected_cells != 0 || cells_checked != queued_cells)
      fail("stall run: cells lost or repeated");
    else
      $display("stall run: no cell lost or repeated");
  endfunction

  task automatic run_stall();
    int queued_cells;
    latency_check = 1'b0;
    start_traffic();
    sweep_active = 1'b1;
    sweep_low = 1'b0;
    ready_mode = READY_STALL;
    queue_run(7);
    queued_cells = model.expected.size();
    fork
      begin
        wait (transfer_count > 0);
        ready_sweep();
      end
    join_none
    wait_done();
    report_stall(queued_cells);
    ready_mode = READY_HIGH;
  endtask

  task automatic run_gaps();
    start_traffic();
    gap_percent = 15;
    long_gap_percent = 4;
    queue_run(4);
    queue_run(2);
    queue_run(1);
    wait_done();
    $display("worst latency %0d cycles", worst_latency);
  endtask

  task automatic run_wait_valid();
    latency_check = 1'b0;
    start_traffic();
    ready_mode = READY_WAIT_VALID;
    queue_run(3);
    queue_run(1);
    wait_done();
    ready_mode = READY_HIGH;
  endtask

  task automatic run_single();
    logic [31:0] words [$];
    start_traffic();
    queue_run(1);
    wait_done();

    // Idle once enable is clear; new prior and bitline tables must be taken
    set_ctrl(32'h0);
    wait_idle("after a run of one wordline");
    check_status(1'b1, 1'b0, 1'b0, 1'b0, "STATUS when idle");
    words.delete();
    for (int i = 0; i < 32; i++)
      words.push_back(traffic_random.next());
    write_words(ADDR_PR, words);
    words.delete();
    for (int i = 0; i < 16; i++)
      words.push_back(traffic_random.next());
    write_words(ADDR_BL, words);
    check_words(ADDR_PR, 32, "PR after rewrite");
    check_words(ADDR_BL, 16, "BL after rewrite");

    set_ctrl(32'h1);
    queue_run(1);
    queue_run(2);
    wait_done();
  endtask

  task automatic run_back_to_back();
    int wordlines [6];
    int first_beat;
    int flush_segment;
    int overlap;
    wordlines = '{3, 2, 1, 3, 1, 2};
    start_traffic();
    foreach (wordlines[i])
      queue_run(wordlines[i]);
    wait_done();

    // How much of each next first segment came in during the flush before it
    first_beat = 0;
    flush_segment = -1;
    foreach (wordlines[i]) begin
      if (i > 0) begin
        overlap = 0;
        for (int b = first_beat; b < first_beat + 256; b++)
          if (accept_edge[b] < segment_end_edge[flush_segment])
            overlap++;
        $display("run %0d: %0d beats of its first segment taken during the flush of run %0d", i, overlap, i - 1);
      end
      first_beat += 256 * wordlines[i];
      flush_segment += wordlines[i];
    end
  endtask

  // Asserts rst_n between edges while a beat is offered and a transfer is out
  task automatic core_reset_in_traffic(int beat_index);
    int target;
    target = beat_index;
    forever begin
      @(posedge clk);
      #(period_ns * 0.3);
      if (in_tvalid && offered == target)
        break;
    end
    if (out_tvalid !== 1'b1)
      fail("no transfer offered when core reset was asserted");
    rst_n = 1'b0;
    #0.02;
    if (in_tready !== 1'b0 || out_tvalid !== 1'b0)
      fail($sformatf("in_tready %b out_tvalid %b just after rst_n fell", in_tready, out_tvalid));

    // The engine discards from here on until a first beat comes
    refeed_pending();
  endtask

  task automatic release_core_reset();
    #(period_ns * 0.45);
    rst_n = 1'b1;
  endtask

  task automatic after_core_reset(string what);
    logic [31:0] data;
    read_when_served(ADDR_CTRL, data);
    if (data !== 32'h0)
      fail($sformatf("%s: CTRL reads %h", what, data));
    check_status(1'b1, 1'b0, 1'b0, 1'b0, what);
  endtask

  task automatic run_core_reset();
    logic [31:0] word;
    int response;

    start_traffic();
    queue_run(4);
    core_reset_in_traffic(2 * 256 + 137);

    // Accesses in reset end with ERROR and change nothing
    expect_error_read(ADDR_CTRL, "CTRL read in core reset");
    word = ~model.read_word(ADDR_UP);
    expect_write(ADDR_UP, word, ERROR, "UP write in core reset");
    cycles(20);
    release_core_reset();
    after_core_reset("after core reset in traffic");
    check_small_tables("tables after core reset");
    check_lt_rows(0, 2, "LT after core reset");

    // Discards the rest of the broken run, then decodes new runs
    set_ctrl(32'h1);
    queue_run(3);
    queue_segment(1'b1, 1'b1, new_prior(), FAULT_TLAST_MISSING);
    wait_done();
    check_status(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after a missing tlast");

    // Core reset while a read crosses
    fork
      begin
        bus_read(ADDR_BL + 12, word, response);
      end
      begin
        wait (bus_data_phase);
        #0.7;
        rst_n = 1'b0;
      end
    join
    if (response != ERROR)
      fail($sformatf("read crossing at core reset ended %s", response_name(response)));
    model.reset_stream();
    cycles(10);
    release_core_reset();
    after_core_reset("after core reset in an access");

    set_ctrl(32'h1);
    queue_run(2);
    wait_done();
  endtask

  // Releases hresetn together with an address phase of this slave that the
  // bus has already made ready, so the slave sees it on its first edge

  task automatic fabric_release_with(bit write, int address, logic [31:0] data, output int response,
                                     output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    hready_force = 1'b1;
    hsel = 1'b1;
    haddr = 13'(address);
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    hburst = 3'b000;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hready_force = 1'b0;
    hwdata = data;
    drive_idle();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!hready && waits < 400);
    if (!hready)
      fail("access after fabric reset never ended");
    response = hresp ? ERROR : OKAY;
    rdata = hrdata;
    #(DRIVE_DELAY);
    hwdata = bus_random.next();
  endtask

  task automatic assert_fabric_reset();
    @(posedge hclk);
    #0.77;
    hresetn = 1'b0;
    drive_idle();
    repeat (4) @(posedge hclk);
  endtask

  task automatic run_fabric_reset();
    int response;
    logic [31:0] data;
    logic [31:0] word;
    int address;

    start_traffic();
    queue_run(5);
    wait (cells_checked > 1000);

    // Reset while a CTRL write crosses
    fork
      begin
        bus_write(ADDR_CTRL, 32'h21, response);
      end
      begin
        wait (bus_data_phase);
        @(posedge hclk);
        #0.6;
        hresetn = 1'b0;
      end
    join
    if (response != DROPPED)
      fail($sformatf("write crossing at fabric reset ended %s", response_name(response)));
    repeat (4) @(posedge hclk);

    // An address phase in the first cycle after the release
    fabric_release_with(1'b1, ADDR_CTRL, 32'h11, response, data);
    read_when_served(ADDR_CTRL, data);
    if (response == OKAY && data !== 32'h11)
      fail($sformatf("CTRL write after fabric reset ended OKAY but CTRL reads %h", data));
    if (response == ERROR && data !== 32'h01 && data !== 32'h21)
      fail($sformatf("CTRL write after fabric reset ended ERROR but CTRL reads %h", data));
    $display("CTRL write in the first cycle after fabric reset: %s", response_name(response));
    wait_done();

    // The same while idle, on a table word
    set_ctrl(32'h0);
    wait_idle("before the table write after fabric reset");
    address = ADDR_UP + 8;
    word = ~model.read_word(address);
    assert_fabric_reset();
    fabric_release_with(1'b1, address, word, response, data);
    if (response == OKAY)
      model.write_word(address, word);
    $display("UP write in the first cycle after fabric reset: %s", response_name(response));
    cycles(4);
    check_words(address, 1, "UP word after fabric reset");

    address = ADDR_PR + 20;
    assert_fabric_reset();
    fabric_release_with(1'b0, address, 32'h0, response, data);
    if (response == OKAY && data !== model.read_word(address))
      fail($sformatf("PR read after fabric reset ended OKAY with %h, expected %h", data, model.read_word(address)));
    if (response == ERROR && data !== '0)
      fail("hrdata not 0 on the ERROR after fabric reset");

    set_ctrl(32'h1);
    queue_run(2);
    queue_run(1);
    wait_done();
  endtask

  task automatic clear_errors(bit frame, bit first);
    expect_write(ADDR_STATUS, 32'h0000_0100 * frame + 32'h0000_0200 * first, OKAY, "STATUS clear");
    check_status(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after clearing");
  endtask

  task automatic run_malformed();
    start_traffic();

    queue_run(2);
    cycles(300);
    check_status(1'b0, 1'b1, 1'b0, 1'b0, "STATUS with a run open");
    wait_done();
    check_status(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after a clean run");

    // Beats outside a run are discarded and set nothing
    queue_stray_beats(40);
    wait_done();
    check_status(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after stray beats");
    queue_run(1);
    wait_done();
    check_status(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after stray beats and a run");

    // tlast early in the second segment
    queue_segment(1'b1, 1'b0, new_prior());
    queue_segment(1'b0, 1'b0, new_prior(), FAULT_TLAST_EARLY, 100);
    queue_segment(1'b0, 1'b1, new_prior());
    wait_done();
    check_status(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after an early tlast");
    expect_write(ADDR_STATUS, 32'h0000_0200, OKAY, "STATUS write of the other bit");
    check_status(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after writing bit 9 only");
    expect_write(ADDR_STATUS, 32'hffff_fcff, OKAY, "STATUS write of other bits");
    check_status(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after writing 0 to bit 8");
    clear_errors(1'b1, 1'b0);

    // tlast missing on beat 255 of a first segment
    queue_segment(1'b1, 1'b0, new_prior(), FAULT_TLAST_MISSING);
    queue_segment(1'b0, 1'b1, new_prior());
    wait_done();
    check_status(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after a missing tlast");
    clear_errors(1'b1, 1'b0);

    // first flag in mid-segment
    queue_segment(1'b1, 1'b0, new_prior());
    queue_segment(1'b0, 1'b0, new_prior(), FAULT_FIRST_MID, 77);
    queue_segment(1'b0, 1'b1, new_prior());
    wait_done();
    check_status(1'b0, 1'b0, 1'b1, 1'b0, "STATUS after a first flag on beat 77");
    clear_errors(1'b1, 1'b0);

    // A segment flagged first while a run is open
    queue_segment(1'b1, 1'b0, new_prior());
    queue_segment(1'b0, 1'b0, new_prior());
    queue_segment(1'b0, 1'b0, new_prior());
    queue_segment(1'b1, 1'b0, new_prior());
    queue_segment(1'b0, 1'b1, new_prior());
    wait_done();
    check_status(1'b0, 1'b0, 1'b0, 1'b1, "STATUS after a first segment in an open run");
    clear_errors(1'b0, 1'b1);

    // The same with only the first segment stored
    queue_segment(1'b1, 1'b0, new_prior());
    queue_segment(1'b1, 1'b1, new_prior());
    wait_done();
    check_status(1'b0, 1'b0, 1'b0, 1'b1, "STATUS after a first segment after a first segment");

    // Both bits, then a clean run
    queue_segment(1'b1, 1'b0, new_prior(), FAULT_TLAST_EARLY, 3);
    wait_done();
    check_status(1'b0, 1'b0, 1'b1, 1'b1, "STATUS with both errors");
    clear_errors(1'b1, 1'b1);
    queue_run(3);
    wait_done();
    check_status(1'b0, 1'b0, 1'b0, 1'b0, "STATUS after the last clean run");
  endtask

  task automatic run_busy();
    logic [31:0] word;
    logic [31:0] stale;
    logic [31:0] words [$];
    int response;
    int next_run;
    int left;

    start_traffic();
    queue_run(4);
    wait (cells_checked > 300);

    // Table writes and LT reads get ERROR while busy
    check_status(1'b0, 1'b1, 1'b0, 1'b0, "STATUS while busy");
    expect_write(ADDR_UP + 4, ~model.read_word(ADDR_UP + 4), ERROR, "UP write while busy");
    expect_write(ADDR_LO + 8, ~model.read_word(ADDR_LO + 8), ERROR, "LO write while busy");
    expect_write(ADDR_BL + 20, ~model.read_word(ADDR_BL + 20), ERROR, "BL write while busy");
    expect_write(ADDR_PR + 36, ~model.read_word(ADDR_PR + 36), ERROR, "PR write while busy");
    expect_write(ADDR_LT + 64 * 3 + 8, 32'h5a5a_a5a5, ERROR, "LT write while busy");
    expect_write(ADDR_LT + 64 * 3 + 28, 32'ha5a5_5a5a, ERROR, "LT commit while busy");
    expect_error_read(ADDR_LT, "LT read while busy");
    check_small_tables("tables after writes while busy");

    // CTRL may be written; clearing enable lets the open run finish
    set_ctrl(32'h21);
    expect_read(ADDR_CTRL, 32'h21, "CTRL while busy");
    set_ctrl(32'hffff_ffce);
    expect_read(ADDR_CTRL, 32'h0, "CTRL with enable clear");
    next_run = beats.size();
    forbid_from = next_run;
    forbid_accept = 1'b1;
    left = model.expected.size();
    queue_run(2);
    wait_left(model.expected.size() - left, 1'b0);
    wait_idle("after the run finished with enable clear");
    check_status(1'b1, 1'b0, 1'b0, 1'b0, "STATUS when idle");
    if (!(in_tvalid && offered == next_run && !in_tready))
      fail("the first beat of the next run is not waiting");

    // Writes succeed while idle with a first beat waiting, and staging slot 2 keeps its old word
    check_lt_rows(3, 1, "LT row after writes while busy");
    stale = model.stage[2];
    for (int i = 0; i < 8; i++)
      if (i != 2) begin
        word = traffic_random.next();
        expect_write(ADDR_LT + 64 * 3 + 4 * i, word, OKAY, "LT write when idle");
      end
    if (model.lt_word[3][2] !== stale)
      fail("model staging did not hold slot 2");
    check_lt_rows(3, 1, "LT row after a partial half");
    words.delete();
    for (int i = 0; i < 8; i++)
      words.push_back(traffic_random.next());
    write_words(ADDR_PR + 32, words);
    for (int lane = 1; lane < 3; lane++) begin
      set_ctrl(32'(lane << 4));
      check_lt_rows(3, 1, $sformatf("LT row in lane %0d", lane));
    end
    refeed_pending();

    // CTRL sets enable, then a table write in the next address phase sees it
    bus_list.delete();
    bus_list.push_back(make_access(ADDR_CTRL, 1'b1, 32'h1));
    bus_list.push_back(make_access(ADDR_UP + 16, 1'b1, ~model.read_word(ADDR_UP + 16)));
    forbid_accept = 1'b0;
    bus_run(1'b0);
    if (bus_list[0].response != OKAY)
      fail($sformatf("CTRL write before a table write ended %s", response_name(bus_list[0].response)));
    if (bus_list[1].response != ERROR)
      fail($sformatf("table write after enable ended %s", response_name(bus_list[1].response)));
    check_words(ADDR_UP, 8, "UP after the refused write");

    queue_run(1);
    wait_done();
  endtask

  // One access whose address phase waits three cycles for the bus
  task automatic held_access(bit write, int address, logic [31:0] data);
    int waits;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hready_hold = 1'b1;
    hsel = 1'b1;
    haddr = 13'(address);
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    hburst = 3'b000;
    repeat (3) @(posedge hclk);
    #(DRIVE_DELAY);
    hready_hold = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = data;
    drive_idle();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!hready && waits < 400);
    if (!hready || hresp !== 1'b0)
      fail($sformatf("held access to %h did not end OKAY", address));
    else if (write)
      model.write_word(address, data);
    else if (hrdata !== model.read_word(address))
      fail($sformatf("held read of %h gave %h, expected %h", address, hrdata, model.read_word(address)));
    #(DRIVE_DELAY);
    hwdata = bus_random.next();
  endtask

  task automatic run_tables();
    int misses;
    int response;
    logic [31:0] data;
    logic [31:0] words [$];
    int unmapped [8];
    int misaligned [5];

    misses = model_self_test();
    if (misses != 0)
      fail($sformatf("model self-test: %0d cases wrong", misses));

    expect_read(ADDR_CTRL, 32'h0, "CTRL after power-up");
    check_status(1'b1, 1'b0, 1'b0, 1'b0, "STATUS after power-up");
    load_tables();
    check_small_tables("readback");
    for (int lane = 0; lane < 3; lane++) begin
      set_ctrl(32'(lane << 4));
      expect_read(ADDR_CTRL, 32'(lane << 4), "CTRL lane");
      check_lt_rows(0, 64, $sformatf("LT readback in lane %0d", lane));
    end
    set_ctrl(32'h30);
    check_lt_rows(0, 4, "LT readback of lane 3");
    check_lt_rows(60, 4, "LT readback of lane 3");

    // Unmapped, misaligned and non-word accesses
    unmapped = '{'h008, 'h00c, 'h0fc, 'h200, 'h204, 'h800, 'hffc, 'h0080};
    misaligned = '{'h001, 'h102, 'h143, 'h1002, 'h1fff};
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hffff_ffff, ERROR, "unmapped write");
      expect_error_read(unmapped[i], "unmapped read");
    end
    foreach (misaligned[i]) begin
      expect_write(misaligned[i], 32'hffff_ffff, ERROR, "misaligned write");
      expect_error_read(misaligned[i], "misaligned read");
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        bus_write(ADDR_UP + 4 * (size % 8), 32'h1234_5678, response, 3'(size));
        if (response != ERROR)
          fail($sformatf("write of size %0d ended %s", size, response_name(response)));
        bus_write(ADDR_CTRL, 32'h1, response, 3'(size));
        if (response != ERROR)
          fail($sformatf("CTRL write of size %0d ended %s", size, response_name(response)));
        expect_error_read(ADDR_LT + 4 * size, "read of another size", 3'(size));
      end
    expect_read(ADDR_CTRL, 32'h30, "CTRL after refused writes");
    check_status(1'b1, 1'b0, 1'b0, 1'b0, "STATUS after refused writes");
    check_small_tables("tables after refused writes");

    // Not selected, and IDLE while selected
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    haddr = 13'(ADDR_UP);
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = 32'hdead_beef;
    hsel = 1'b1;
    haddr = 13'(ADDR_LO);
    htrans = 2'b00;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = 32'hdead_beef;
    drive_idle();
    repeat (3) @(posedge hclk);
    check_words(ADDR_UP, 1, "UP after an unselected write");
    check_words(ADDR_LO, 1, "LO after an IDLE write");

    // Address phases held by another slave's wait states
    held_access(1'b0, ADDR_UP + 12, 32'h0);
    held_access(1'b1, ADDR_LO + 20, ~model.read_word(ADDR_LO + 20));
    check_words(ADDR_LO + 20, 1, "LO after a held write");

    // CTRL and STATUS keep only their own bits
    set_ctrl(32'hffff_ffce);
    expect_read(ADDR_CTRL, 32'h0, "CTRL with other bits written");
    set_ctrl(32'h0000_0031);
    expect_read(ADDR_CTRL, 32'h31, "CTRL lane 3 and enable");
    set_ctrl(32'h0);
    expect_write(ADDR_STATUS, 32'hffff_ffff, OKAY, "STATUS write");
    check_status(1'b1, 1'b0, 1'b0, 1'b0, "STATUS after writing ones");

    // Words 8 to 14 fill the staging slots that word 7 then commits to the lower half
    words.delete();
    for (int i = 0; i < 7; i++)
      words.push_back(traffic_random.next());
    write_words(ADDR_LT + 64 * 10 + 32, words);
    expect_write(ADDR_LT + 64 * 10 + 28, traffic_random.next(), OKAY, "LT word 7");
    set_ctrl(32'h10);
    check_lt_rows(10, 1, "LT row committed from the upper slots");

    set_ctrl(32'h1);
    queue_run(2);
    queue_run(1);
    wait_done();
  endtask

  // Main
  initial begin : main
    longint seed;
    string   name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + longint'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    traffic_random = new(64'(seed));
    ready_random = new(64'(seed) + 64'd7);
    bus_random = new(64'(seed) + 64'd13);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    $display("random sources: traffic seed %0d, ready seed %0d, bus seed %0d (+seed=N sets the first, the others follow at +7 and +13)",
             seed, seed + 7, seed + 13);

    power_up();
    case (test_name)
      "workload": run_workload();
      "stall30": run_stall();
      "gaps": run_gaps();
      "waitvalid": run_wait_valid();
      "single": run_single();
      "backtoback": run_back_to_back();
      "corereset": run_core_reset();
      "fabricreset": run_fabric_reset();
      "malformed": run_malformed();
      "busy": run_busy();
      "tables": run_tables();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
