// Line buffer: one 256x64 macro behind its own clock gate
module cancan_hub_lb_sram (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        run_q,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  // The macro is clocked only for an access on a running edge. Its read data
  // then holds through freezes and idle cycles, which the gather relies on.
  cancan_clock_gate u_gate (
    .clk     (clk),
    .en      (run_q && ce),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
