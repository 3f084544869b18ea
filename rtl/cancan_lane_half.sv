// Lane half: one likelihood SRAM with the metrics and minimum trees of four states.
// On the SRAM edge the half also registers Nu[u] + Nl[l] + prior[s], saturated at
// 63, for each of its 64 entries j = 16*(s mod 4) + 4u + l, so the next edge only
// adds the 4-bit penalty from bits 4j+3:4j of the row. Saturation is monotonic,
// so this equals one saturated 4-input sum. Two more edges reduce the 16 metrics
// of each state to its minimum, four at a time.
module cancan_lane_half (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         sram_enable,
  input  logic         sram_write,
  input  logic [5:0]   sram_row,
  input  logic [255:0] sram_write_data,
  output logic [255:0] sram_read_data,

  input  logic         read_enable,
  input  logic         metric_enable,
  input  logic         partial_enable,
  input  logic         state_enable,
  input  logic [15:0]  nu,
  input  logic [15:0]  nl,
  input  logic [23:0]  prior,
  output logic [23:0]  state_min
);

  function automatic logic [5:0] minimum(input logic [5:0] first, input logic [5:0] second);
    return (first < second) ? first : second;
  endfunction

  logic       read_clk;
  logic       metric_clk;
  logic       partial_clk;
  logic       state_clk;
  logic [5:0] base [64];
  logic [5:0] metric [64];
  logic [5:0] partial [16];

  // Likelihood SRAM
  cancan_lane_sram u_sram (
    .clk        (clk),
    .test_en    (test_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .row        (sram_row),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Penalties and prior, beside the read
  cancan_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_enable),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  for (genvar entry = 0; entry < 64; entry++) begin : g_base
    logic [6:0] sum;

    assign sum = 7'(nu[4*((entry % 16) / 4) +: 4]) + 7'(nl[4*(entry % 4) +: 4]) + 7'(prior[6*(entry / 16) +: 6]);

    always_ff @(posedge read_clk) begin
      base[entry] <= sum[6] ? 6'd63 : sum[5:0];
    end
  end

  // Metric add
  cancan_clock_gate u_metric_gate (
    .clk     (clk),
    .en      (metric_enable),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (metric_clk)
  );

  for (genvar entry = 0; entry < 64; entry++) begin : g_metric
    logic [6:0] sum;

    assign sum = 7'(sram_read_data[4*entry +: 4]) + 7'(base[entry]);

    always_ff @(posedge metric_clk) begin
      metric[entry] <= sum[6] ? 6'd63 : sum[5:0];
    end
  end

  // Minimum over l
  cancan_clock_gate u_partial_gate (
    .clk     (clk),
    .en      (partial_enable),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (partial_clk)
  );

  for (genvar group = 0; group < 16; group++) begin : g_partial
    always_ff @(posedge partial_clk) begin
      partial[group] <= minimum(minimum(metric[4*group], metric[4*group+1]), minimum(metric[4*group+2], metric[4*group+3]));
    end
  end

  // Minimum over u
  cancan_clock_gate u_state_gate (
    .clk     (clk),
    .en      (state_enable),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (state_clk)
  );

  for (genvar state = 0; state < 4; state++) begin : g_state
    always_ff @(posedge state_clk) begin
      state_min[6*state +: 6] <= minimum(minimum(partial[4*state], partial[4*state+1]), minimum(partial[4*state+2], partial[4*state+3]));
    end
  end

endmodule
