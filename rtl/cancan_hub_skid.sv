// Output skid and the stall register run_q. run_q takes out_tready, or 1
// when the skid will be empty after this edge, and the whole pipeline moves
// only on edges after a cycle with run_q set. At most one result enters after
// out_tready falls, so two entries never overflow.
module cancan_hub_skid #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [LANES-1:0]   llr_valid,
  input  logic               llr_last,
  input  logic [LANES*12-1:0] llr,

  output logic               run_q,
  output logic               empty,

  output logic [35:0]        out_tdata,
  output logic [2:0]         out_tuser,
  output logic               out_tlast,
  output logic               out_tvalid,
  input  logic               out_tready
);

  localparam int WIDTH = 40;

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       fill;
  logic [1:0]       fill_d;
  logic [WIDTH-1:0] result;
  logic [35:0]      cells;
  logic [2:0]       valid_bits;
  logic             push;
  logic             pop;

  // Invalid cells leave as zeros
  always_comb begin
    cells = '0;
    valid_bits = '0;
    for (int l = 0; l < LANES; l++) begin
      valid_bits[l] = llr_valid[l];
      if (llr_valid[l])
        cells[12*l +: 12] = llr[12*l +: 12];
    end
  end

  assign result = {llr_last, valid_bits, cells};
  assign push = run_q && llr_valid[0];
  assign pop = out_tvalid && out_tready;
  assign fill_d = fill + {1'b0, push} - {1'b0, pop};
  assign empty = (fill == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'd0;
      run_q <= 1'b1;
    end else begin
      fill <= fill_d;
      run_q <= out_tready || (fill_d == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      entry[0] <= entry[1];
    if (push && (fill_d == 2'd1))
      entry[0] <= result;
    if (push && (fill_d == 2'd2))
      entry[1] <= result;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(push && !pop && (fill == 2'd2)));
  end

  // The handshake falls at once when reset asserts
  assign out_tvalid = (fill != 2'd0) && !rst;
  assign out_tdata = out_tvalid ? entry[0][35:0] : 36'd0;
  assign out_tuser = out_tvalid ? entry[0][38:36] : 3'd0;
  assign out_tlast = out_tvalid && entry[0][39];

endmodule
