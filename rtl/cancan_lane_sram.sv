// Likelihood SRAM of one lane half, behind its own clock gate
module cancan_lane_sram (
  input  logic         clk,
  input  logic         test_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic gated_clk;

  // Reset does not open this gate, so a reset never clocks the macro and the
  // table and the last row read are left alone.
  cancan_clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (enable)
  );

endmodule
