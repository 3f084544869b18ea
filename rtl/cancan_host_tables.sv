// Neighbor, bitline and prior tables, one clock gate for each register word
module cancan_host_tables (
  input  logic         clk,
  input  logic         test_en,
  input  logic         write,
  input  logic [5:0]   index,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,
  output logic [255:0] up_table,
  output logic [255:0] lo_table,
  output logic [511:0] bl_table,
  output logic [191:0] prior_table
);

  // Words 0 to 7 are UP, 8 to 15 LO, 16 to 31 BL and 32 to 63 PR.
  logic [63:0] word_write;
  logic [31:0] words [64];

  assign word_write = write ? (64'd1 << index) : 64'd0;

  // The gates take no reset, because forcing them open during a core reset
  // would load the tables, which must keep their contents.
  for (genvar i = 0; i < 8; i++) begin : g_up
    logic        gclk;
    logic [31:0] word;

    cancan_clock_gate u_gate (
      .clk     (clk),
      .en      (word_write[i]),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= wdata;
    end

    assign up_table[32*i +: 32] = word;
    assign words[i] = word;
  end

  for (genvar i = 0; i < 8; i++) begin : g_lo
    logic        gclk;
    logic [31:0] word;

    cancan_clock_gate u_gate (
      .clk     (clk),
      .en      (word_write[8+i]),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= wdata;
    end

    assign lo_table[32*i +: 32] = word;
    assign words[8+i] = word;
  end

  for (genvar i = 0; i < 16; i++) begin : g_bl
    logic        gclk;
    logic [31:0] word;

    cancan_clock_gate u_gate (
      .clk     (clk),
      .en      (word_write[16+i]),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= wdata;
    end

    assign bl_table[32*i +: 32] = word;
    assign words[16+i] = word;
  end

  for (genvar i = 0; i < 32; i++) begin : g_prior
    logic       gclk;
    logic [5:0] word;

    cancan_clock_gate u_gate (
      .clk     (clk),
      .en      (word_write[32+i]),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= wdata[5:0];
    end

    assign prior_table[6*i +: 6] = word;
    assign words[32+i] = {26'd0, word};
  end

  assign rdata = words[index];

endmodule
