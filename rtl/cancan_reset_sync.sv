// Reset synchronizer: asynchronous assertion, release on the second edge
module cancan_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // The first stage is set and the second cleared by the reset, so that the
  // second stage's inverted output is an active-high reset with no inverter
  // between the stages.
  logic first_n;
  logic second_n;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (second_n)
  );

  // In scan shift the reset comes straight from the port.
  assign rst = test_mode ? ~rst_n : second_n;

endmodule
