// Likelihood-table access of a lane: staging register, row writes and word reads.
// Each strobe is registered with its row, word and data. Words 0 to 6 of a half
// fill the staging slots, and word 7 writes the slots with itself as slot 7 to
// the half's SRAM on the next edge. A read returns its word three cycles after
// the strobe.
module cancan_lane_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [5:0]   cfg_row,
  input  logic [3:0]   cfg_word,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid,

  output logic         lo_access,
  output logic         hi_access,
  output logic         lo_write,
  output logic         hi_write,
  output logic [5:0]   row,
  output logic [255:0] write_data,
  input  logic [255:0] lo_read_data,
  input  logic [255:0] hi_read_data
);

  logic              write_strobe;
  logic              read_strobe;
  logic              read_pending;
  logic              request_enable;
  logic              request_clk;
  logic [3:0]        word;
  logic [31:0]       data;
  logic [6:0][31:0]  staging;
  logic              row_write;
  logic [3:0]        read_word;
  logic [255:0]      read_row;
  logic [31:0]       read_data;

  // Strobes and read timing
  always_ff @(posedge clk) begin
    if (rst) begin
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
      read_pending <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      write_strobe <= cfg_wr;
      read_strobe <= cfg_rd;
      read_pending <= read_strobe;
      cfg_rvalid <= read_pending;
    end
  end

  // Request register
  assign request_enable = cfg_wr | cfg_rd;

  cancan_clock_gate u_request_gate (
    .clk     (clk),
    .en      (request_enable),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    row <= cfg_row;
    word <= cfg_word;
    data <= cfg_wdata;
  end

  // Staging slots
  for (genvar slot = 0; slot < 7; slot++) begin : g_slot
    logic        slot_enable;
    logic        slot_clk;
    logic [31:0] slot_data;

    assign slot_enable = write_strobe & (word[2:0] == 3'(slot));

    cancan_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_enable),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= data;
    end

    assign staging[slot] = slot_data;
  end

  // Row write
  assign row_write = write_strobe & (word[2:0] == 3'd7);
  assign lo_write = row_write & ~word[3];
  assign hi_write = row_write & word[3];
  assign write_data = {data, staging};

  // Row read
  assign lo_access = lo_write | (read_strobe & ~word[3]);
  assign hi_access = hi_write | (read_strobe & word[3]);

  // The word is kept with the read, so a new request in the next cycle does
  // not change the word returned.
  always_ff @(posedge clk) begin
    if (read_strobe)
      read_word <= word;
  end

  assign read_row = read_word[3] ? hi_read_data : lo_read_data;

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= read_row[32*read_word[2:0] +: 32];
  end

  assign cfg_rdata = cfg_rvalid ? read_data : 32'd0;

endmodule
