// Page LLRs from the eight state minimums through the Gray map
module cancan_lane_llr (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        group_enable,
  input  logic        result_enable,
  input  logic [47:0] state_min,
  output logic [11:0] llr
);

  // All six comparisons run side by side and pick the winner in one step,
  // which is shorter than a tree of two compare-and-select levels.
  function automatic logic [5:0] minimum(input logic [5:0] first, input logic [5:0] second, input logic [5:0] third, input logic [5:0] fourth);
    logic first_second;
    logic first_third;
    logic first_fourth;
    logic second_third;
    logic second_fourth;
    logic third_fourth;
    first_second = first <= second;
    first_third = first <= third;
    first_fourth = first <= fourth;
    second_third = second <= third;
    second_fourth = second <= fourth;
    third_fourth = third <= fourth;
    if (first_second && first_third && first_fourth)
      return first;
    if (!first_second && second_third && second_fourth)
      return second;
    if (!first_third && !second_third && third_fourth)
      return third;
    return fourth;
  endfunction

  function automatic logic [3:0] saturate(input logic [5:0] one, input logic [5:0] zero);
    logic signed [6:0] difference;
    difference = signed'({1'b0, one}) - signed'({1'b0, zero});
    if (difference > 7'sd7)
      return 4'sd7;
    if (difference < -7'sd7)
      return -4'sd7;
    return difference[3:0];
  endfunction

  logic [5:0] state [8];
  logic [5:0] lower_one;
  logic [5:0] lower_zero;
  logic [5:0] middle_one;
  logic [5:0] middle_zero;
  logic [5:0] upper_one;
  logic [5:0] upper_zero;
  logic [5:0] lower_one_q;
  logic [5:0] lower_zero_q;
  logic [5:0] middle_one_q;
  logic [5:0] middle_zero_q;
  logic [5:0] upper_one_q;
  logic [5:0] upper_zero_q;
  logic       group_clk;
  logic       result_clk;

  for (genvar index = 0; index < 8; index++) begin : g_state
    assign state[index] = state_min[6*index +: 6];
  end

  // Gray map groups
  assign lower_one = minimum(state[0], state[5], state[6], state[7]);
  assign lower_zero = minimum(state[1], state[2], state[3], state[4]);
  assign middle_one = minimum(state[0], state[1], state[4], state[5]);
  assign middle_zero = minimum(state[2], state[3], state[6], state[7]);
  assign upper_one = minimum(state[0], state[1], state[2], state[7]);
  assign upper_zero = minimum(state[3], state[4], state[5], state[6]);

  // Group minimums register
  // The group minimums and the subtraction with saturation missed the clock
  // in one stage at placement, so they take one edge each.
  cancan_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    lower_one_q <= lower_one;
    lower_zero_q <= lower_zero;
    middle_one_q <= middle_one;
    middle_zero_q <= middle_zero;
    upper_one_q <= upper_one;
    upper_zero_q <= upper_zero;
  end

  // Result register
  cancan_clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_enable),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    llr[11:8] <= saturate(upper_one_q, upper_zero_q);
    llr[7:4] <= saturate(middle_one_q, middle_zero_q);
    llr[3:0] <= saturate(lower_one_q, lower_zero_q);
  end

endmodule
