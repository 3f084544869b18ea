// Clock gate: the kit's integrated gate with its test enable
module cancan_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  // The enable is forced on during reset, so that every flop behind the gate
  // sees the synchronous reset.
  logic enable;

  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
