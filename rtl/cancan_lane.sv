// Lane: decodes one cell a cycle into its three page LLRs.
// Edge 1 registers a cell from the lane front with the priors of its set, and
// edge 2 reads its likelihood row from the lo and hi SRAMs while the halves
// register penalty and prior sums. Edge 3 registers the saturated metrics, edges
// 4 and 5 the minimums, edge 6 the minimum of each page bit's two state groups
// and edge 7 the LLRs, so llr_* follow front_* by seven edges. A stage moves only on an edge after a cycle with run set, which leaves
// a frozen lane, SRAM read data included, as it was.
module cancan_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         test_en,

  input  logic         front_valid,
  input  logic         front_last,
  input  logic [5:0]   front_row,
  input  logic [15:0]  front_nu,
  input  logic [15:0]  front_nl,
  input  logic [1:0]   front_set,
  input  logic [191:0] prior_table,

  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [5:0]   cfg_row,
  input  logic [3:0]   cfg_word,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid,

  output logic         llr_valid,
  output logic         llr_last,
  output logic [11:0]  llr
);

  logic         transport_valid;
  logic         read_valid;
  logic         metric_valid;
  logic         partial_valid;
  logic         state_valid;
  logic         group_valid;
  logic         result_valid;
  logic         transport_last;
  logic         read_last;
  logic         metric_last;
  logic         partial_last;
  logic         state_last;
  logic         group_last;
  logic         result_last;

  logic         transport_enable;
  logic         read_enable;
  logic         metric_enable;
  logic         partial_enable;
  logic         state_enable;
  logic         group_enable;
  logic         result_enable;

  logic         control_clk;
  logic         transport_clk;

  logic [5:0]   transport_row;
  logic [15:0]  transport_nu;
  logic [15:0]  transport_nl;
  logic [47:0]  transport_prior;

  logic         lo_access;
  logic         hi_access;
  logic         lo_write;
  logic         hi_write;
  logic         lo_enable;
  logic         hi_enable;
  logic [5:0]   config_row;
  logic [5:0]   sram_row;
  logic [255:0] sram_write_data;
  logic [255:0] lo_read_data;
  logic [255:0] hi_read_data;
  logic [47:0]  state_min;
  logic [11:0]  result;

  // Stage enables
  assign transport_enable = run & front_valid;
  assign read_enable = run & transport_valid;
  assign metric_enable = run & read_valid;
  assign partial_enable = run & metric_valid;
  assign state_enable = run & partial_valid;
  assign group_enable = run & state_valid;
  assign result_enable = run & group_valid;

  // Valid and last
  cancan_clock_gate u_control_gate (
    .clk     (clk),
    .en      (run),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
      read_valid <= 1'b0;
      metric_valid <= 1'b0;
      partial_valid <= 1'b0;
      state_valid <= 1'b0;
      group_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      transport_valid <= front_valid;
      read_valid <= transport_valid;
      metric_valid <= read_valid;
      partial_valid <= metric_valid;
      state_valid <= partial_valid;
      group_valid <= state_valid;
      result_valid <= group_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    transport_last <= front_last;
    read_last <= transport_last;
    metric_last <= read_last;
    partial_last <= metric_last;
    state_last <= partial_last;
    group_last <= state_last;
    result_last <= group_last;
  end

  // Transport register, with the set's priors
  cancan_clock_gate u_transport_gate (
    .clk     (clk),
    .en      (transport_enable),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_row <= front_row;
    transport_nu <= front_nu;
    transport_nl <= front_nl;
    transport_prior <= prior_table[48*front_set +: 48];
  end

  // Table access
  cancan_lane_config u_config (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .cfg_wr       (cfg_wr),
    .cfg_rd       (cfg_rd),
    .cfg_row      (cfg_row),
    .cfg_word     (cfg_word),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_rvalid   (cfg_rvalid),
    .lo_access    (lo_access),
    .hi_access    (hi_access),
    .lo_write     (lo_write),
    .hi_write     (hi_write),
    .row          (config_row),
    .write_data   (sram_write_data),
    .lo_read_data (lo_read_data),
    .hi_read_data (hi_read_data)
  );

  // SRAM requests
  assign lo_enable = ~rst & (read_enable | lo_access);
  assign hi_enable = ~rst & (read_enable | hi_access);
  assign sram_row = (lo_access | hi_access) ? config_row : transport_row;

  // States 0 to 3
  cancan_lane_half u_lo (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .sram_enable     (lo_enable),
    .sram_write      (lo_write),
    .sram_row        (sram_row),
    .sram_write_data (sram_write_data),
    .sram_read_data  (lo_read_data),
    .read_enable     (read_enable),
    .metric_enable   (metric_enable),
    .partial_enable  (partial_enable),
    .state_enable    (state_enable),
    .nu              (transport_nu),
    .nl              (transport_nl),
    .prior           (transport_prior[23:0]),
    .state_min       (state_min[23:0])
  );

  // States 4 to 7
  cancan_lane_half u_hi (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .sram_enable     (hi_enable),
    .sram_write      (hi_write),
    .sram_row        (sram_row),
    .sram_write_data (sram_write_data),
    .sram_read_data  (hi_read_data),
    .read_enable     (read_enable),
    .metric_enable   (metric_enable),
    .partial_enable  (partial_enable),
    .state_enable    (state_enable),
    .nu              (transport_nu),
    .nl              (transport_nl),
    .prior           (transport_prior[47:24]),
    .state_min       (state_min[47:24])
  );

  // LLR
  cancan_lane_llr u_llr (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .group_enable  (group_enable),
    .result_enable (result_enable),
    .state_min     (state_min),
    .llr           (result)
  );

  // Outputs, 0 without a valid result
  assign llr_valid = result_valid;
  assign llr_last = result_valid & result_last;
  assign llr = result_valid ? result : 12'd0;

endmodule
