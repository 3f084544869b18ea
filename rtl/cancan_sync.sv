// Two-flop synchronizer for a level
module cancan_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The kit's flop has only an inverted output, so the first stage holds the
  // complement and the second restores it, with no gate between them.
  logic first_n;

  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK (clk),
    .D   (d),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK (clk),
    .D   (first_n),
    .QN  (q)
  );

endmodule
