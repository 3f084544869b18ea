// Cancan-SDE: soft-detection engine, hub, lanes and configuration slave
module cancan_sde #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] in_tdata,
  input  logic [3:0]  in_tuser,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  output logic [35:0] out_tdata,
  output logic [2:0]  out_tuser,
  output logic        out_tlast,
  output logic        out_tvalid,
  input  logic        out_tready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // hburst and hprot are not used: every beat is decoded on its own
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  // Chains are stitched in the layout, so scan_in is unread here
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                rst;
  logic                run_q;
  logic                hub_clk;

  // Configuration
  logic                enable;
  logic [255:0]        up_table;
  logic [255:0]        lo_table;
  logic [511:0]        bl_table;
  logic [191:0]        prior_table;
  logic                engine_empty;
  logic                run_open;
  logic                err_frame_set;
  logic                err_first_set;
  logic                lt_wr;
  logic                lt_rd;
  logic [5:0]          lt_row;
  logic [3:0]          lt_word;
  logic [31:0]         lt_wdata;
  logic [LANES*32-1:0] lt_rdata;
  logic [LANES-1:0]    lt_rvalid;

  // Input register
  logic [1:0]          fifo_count;
  logic                head_above;
  logic                head_sof;
  logic                head_first;
  logic [7:0]          head_beat;
  logic [63:0]         head_data;
  logic                second_above;
  logic [7:0]          second_beat;
  logic [63:0]         second_data;
  logic                wr_valid;
  logic [7:0]          wr_beat;
  logic                wr_sof;
  logic                wr_eof;
  logic                wr_first;
  logic                wr_close;
  logic [1:0]          wr_prior;
  logic [63:0]         wr_data;
  logic                wr_take;
  logic                release_above;
  logic                demand;

  // Line buffers and pass control
  logic [2:0]          buf_ce;
  logic [2:0]          buf_we;
  logic [23:0]         buf_addr;
  logic [191:0]        buf_rdata;
  logic                start;
  logic                crossing;
  logic [1:0]          w_index;
  logic [1:0]          v_index;
  logic [1:0]          b_index;
  logic [3:0]          offset;
  logic [1:0]          count;
  logic                flush;
  logic                below;
  logic                last_group;
  logic [1:0]          prior;
  logic                pass_busy;

  // Groups and lanes
  logic [LANES-1:0]    group_valid;
  logic                group_last;
  logic [1:0]          group_set;
  logic [LANES*4-1:0]  group_vic;
  logic [LANES*4-1:0]  group_left;
  logic [LANES*4-1:0]  group_right;
  logic [LANES*4-1:0]  group_above;
  logic [LANES*4-1:0]  group_below;
  logic [LANES-1:0]    front_valid;
  logic [LANES-1:0]    front_last;
  logic [LANES*6-1:0]  front_row;
  logic [LANES*16-1:0] front_nu;
  logic [LANES*16-1:0] front_nl;
  logic [LANES*2-1:0]  front_set;
  logic [LANES-1:0]    llr_valid;
  logic [LANES-1:0]    llr_last;
  logic [LANES*12-1:0] llr;
  logic                skid_empty;

  assign scan_out = 8'd0;

  cancan_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (scan_mode),
    .rst       (rst)
  );

  // Hub pipeline clock
  cancan_clock_gate u_hub_gate (
    .clk     (clk),
    .en      (run_q),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (hub_clk)
  );

  cancan_host #(
    .LANES (LANES)
  ) u_host (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst      (rst),
    .test_mode     (scan_mode),
    .test_en       (scan_en),
    .enable        (enable),
    .up_table      (up_table),
    .lo_table      (lo_table),
    .bl_table      (bl_table),
    .prior_table   (prior_table),
    .engine_empty  (engine_empty),
    .run_open      (run_open),
    .err_frame_set (err_frame_set),
    .err_first_set (err_first_set),
    .lt_wr         (lt_wr),
    .lt_rd         (lt_rd),
    .lt_row        (lt_row),
    .lt_word       (lt_word),
    .lt_wdata      (lt_wdata),
    .lt_rdata      (lt_rdata),
    .lt_rvalid     (lt_rvalid)
  );

  cancan_hub_input u_input (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .run_q         (run_q),
    .in_tdata      (in_tdata),
    .in_tuser      (in_tuser),
    .in_tlast      (in_tlast),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .demand        (demand),
    .wr_take       (wr_take),
    .release_above (release_above),
    .fifo_count    (fifo_count),
    .head_above    (head_above),
    .head_sof      (head_sof),
    .head_first    (head_first),
    .head_beat     (head_beat),
    .head_data     (head_data),
    .second_above  (second_above),
    .second_beat   (second_beat),
    .second_data   (second_data),
    .wr_valid      (wr_valid),
    .wr_beat       (wr_beat),
    .wr_sof        (wr_sof),
    .wr_eof        (wr_eof),
    .wr_first      (wr_first),
    .wr_close      (wr_close),
    .wr_prior      (wr_prior),
    .wr_data       (wr_data),
    .run_open      (run_open),
    .err_frame_set (err_frame_set),
    .err_first_set (err_first_set)
  );

  cancan_hub_pass #(
    .LANES (LANES)
  ) u_pass (
    .gclk          (hub_clk),
    .rst           (rst),
    .fifo_count    (fifo_count),
    .head_above    (head_above),
    .head_sof      (head_sof),
    .head_first    (head_first),
    .head_beat     (head_beat),
    .second_above  (second_above),
    .second_beat   (second_beat),
    .wr_valid      (wr_valid),
    .wr_beat       (wr_beat),
    .wr_sof        (wr_sof),
    .wr_eof        (wr_eof),
    .wr_first      (wr_first),
    .wr_close      (wr_close),
    .wr_prior      (wr_prior),
    .wr_take       (wr_take),
    .release_above (release_above),
    .demand        (demand),
    .buf_ce        (buf_ce),
    .buf_we        (buf_we),
    .buf_addr      (buf_addr),
    .start         (start),
    .crossing         (crossing),
    .w_index       (w_index),
    .v_index       (v_index),
    .b_index       (b_index),
    .offset        (offset),
    .count         (count),
    .flush         (flush),
    .below         (below),
    .last_group    (last_group),
    .prior         (prior),
    .lane_done     (llr_valid[0]),
    .busy          (pass_busy)
  );

  // Line buffers
  for (genvar i = 0; i < 3; i++) begin : g_lb
    cancan_hub_lb_sram u_lb (
      .clk     (clk),
      .rst     (rst),
      .test_en (scan_en),
      .run_q   (run_q),
      .ce      (buf_ce[i]),
      .we      (buf_we[i]),
      .addr    (buf_addr[8*i +: 8]),
      .wdata   (wr_data),
      .rdata   (buf_rdata[64*i +: 64])
    );
  end

  cancan_hub_gather #(
    .LANES (LANES)
  ) u_gather (
    .gclk        (hub_clk),
    .rst         (rst),
    .start       (start),
    .crossing       (crossing),
    .w_index     (w_index),
    .v_index     (v_index),
    .b_index     (b_index),
    .offset      (offset),
    .count       (count),
    .flush       (flush),
    .below       (below),
    .last_group  (last_group),
    .prior       (prior),
    .buf_rdata   (buf_rdata),
    .head_data   (head_data),
    .second_data (second_data),
    .group_valid (group_valid),
    .group_last  (group_last),
    .group_set   (group_set),
    .group_vic   (group_vic),
    .group_left  (group_left),
    .group_right (group_right),
    .group_above (group_above),
    .group_below (group_below)
  );

  // Lane fronts at the hub, lanes in their own columns
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cancan_hub_front u_front (
      .gclk        (hub_clk),
      .rst         (rst),
      .valid       (group_valid[l]),
      .last        (group_last),
      .set         (group_set),
      .vic         (group_vic[4*l +: 4]),
      .left        (group_left[4*l +: 4]),
      .right       (group_right[4*l +: 4]),
      .above       (group_above[4*l +: 4]),
      .below       (group_below[4*l +: 4]),
      .up_table    (up_table),
      .lo_table    (lo_table),
      .bl_table    (bl_table),
      .front_valid (front_valid[l]),
      .front_last  (front_last[l]),
      .front_row   (front_row[6*l +: 6]),
      .front_nu    (front_nu[16*l +: 16]),
      .front_nl    (front_nl[16*l +: 16]),
      .front_set   (front_set[2*l +: 2])
    );

    cancan_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .run         (run_q),
      .test_en     (scan_en),
      .front_valid (front_valid[l]),
      .front_last  (front_last[l]),
      .front_row   (front_row[6*l +: 6]),
      .front_nu    (front_nu[16*l +: 16]),
      .front_nl    (front_nl[16*l +: 16]),
      .front_set   (front_set[2*l +: 2]),
      .prior_table (prior_table),
      .cfg_wr      (lt_wr),
      .cfg_rd      (lt_rd),
      .cfg_row     (lt_row),
      .cfg_word    (lt_word),
      .cfg_wdata   (lt_wdata),
      .cfg_rdata   (lt_rdata[32*l +: 32]),
      .cfg_rvalid  (lt_rvalid[l]),
      .llr_valid   (llr_valid[l]),
      .llr_last    (llr_last[l]),
      .llr         (llr[12*l +: 12])
    );
  end

  cancan_hub_skid #(
    .LANES (LANES)
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .llr_valid  (llr_valid),
    .llr_last   (llr_last[0]),
    .llr        (llr),
    .run_q      (run_q),
    .empty      (skid_empty),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready)
  );

  assign engine_empty = (fifo_count == 2'd0) && !pass_busy && skid_empty;

endmodule
