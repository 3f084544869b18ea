// Host interface: AHB-Lite slave on hclk, registers and tables on clk
module cancan_host #(
  parameter int LANES = 3
) (
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [12:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst,
  input  logic                test_mode,
  input  logic                test_en,
  output logic                enable,
  output logic [255:0]        up_table,
  output logic [255:0]        lo_table,
  output logic [511:0]        bl_table,
  output logic [191:0]        prior_table,
  input  logic                engine_empty,
  input  logic                run_open,
  input  logic                err_frame_set,
  input  logic                err_first_set,
  output logic                lt_wr,
  output logic                lt_rd,
  output logic [5:0]          lt_row,
  output logic [3:0]          lt_word,
  output logic [31:0]         lt_wdata,
  input  logic [LANES*32-1:0] lt_rdata,
  input  logic [LANES-1:0]    lt_rvalid
);

  logic        req;
  logic [10:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  cancan_host_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_error (ack_error)
  );

  cancan_host_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (clk),
    .core_rst      (core_rst),
    .test_en       (test_en),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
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

endmodule
