// Gather: turns line-buffer rows and above beats into one group a cycle.
// The victim row in use and the last bin of the row before it are held here,
// and the row after it is the victim buffer's read data, read at the last
// crossing. The below rows work the same way, and the above rows are the two
// slots of the input register. Missing neighbors are forced to bin 0.
module cancan_hub_gather #(
  parameter int LANES = 3
) (
  input  logic                 gclk,
  input  logic                 rst,

  input  logic                 start,
  input  logic                 crossing,
  input  logic [1:0]           w_index,
  input  logic [1:0]           v_index,
  input  logic [1:0]           b_index,
  input  logic [3:0]           offset,
  input  logic [1:0]           count,
  input  logic                 flush,
  input  logic                 below,
  input  logic                 last_group,
  input  logic [1:0]           prior,

  input  logic [191:0]         buf_rdata,
  input  logic [63:0]          head_data,
  input  logic [63:0]          second_data,

  output logic [LANES-1:0]     group_valid,
  output logic                 group_last,
  output logic [1:0]           group_set,
  output logic [LANES*4-1:0]   group_vic,
  output logic [LANES*4-1:0]   group_left,
  output logic [LANES*4-1:0]   group_right,
  output logic [LANES*4-1:0]   group_above,
  output logic [LANES*4-1:0]   group_below
);

  logic [63:0]  victim_row;
  logic [3:0]   victim_prev;
  logic [63:0]  below_row;

  logic [63:0]  victim_next;
  logic [63:0]  below_next;
  logic [131:0] victim_window;
  logic [127:0] below_window;
  logic [127:0] above_window;
  logic [19:0]  victim_slice;
  logic [11:0]  below_slice;
  logic [11:0]  above_slice;

  // Buffer rows by role
  // An index only takes the values 0 to 2, and the unused value 3 selects
  // zero rather than a row past the bus.
  function automatic logic [63:0] buffer_row(input logic [191:0] rows, input logic [1:0] index);
    buffer_row = '0;
    for (int i = 0; i < 3; i++)
      buffer_row = buffer_row | ({64{index == 2'(i)}} & rows[64*i +: 64]);
  endfunction

  assign victim_next = buffer_row(buf_rdata, v_index);
  assign below_next = buffer_row(buf_rdata, b_index);

  // Rows in use
  always_ff @(posedge gclk) begin
    if (start) begin
      victim_prev <= 4'd0;
      victim_row <= buffer_row(buf_rdata, w_index);
      below_row <= victim_next;
    end else if (crossing) begin
      victim_prev <= victim_row[63:60];
      victim_row <= victim_next;
      below_row <= below_next;
    end
  end

  // Bins around the group
  assign victim_window = {victim_next, victim_row, victim_prev};
  assign below_window = {below_next, below_row};
  assign above_window = {second_data, head_data};
  assign victim_slice = victim_window[4*offset +: 20];
  assign below_slice = below_window[4*offset +: 12];
  assign above_slice = above_window[4*offset +: 12];

  // Group register
  always_ff @(posedge gclk) begin
    if (rst)
      group_valid <= '0;
    else
      for (int l = 0; l < LANES; l++)
        group_valid[l] <= (2'(l) < count);
  end

  always_ff @(posedge gclk) begin
    group_last <= last_group;
    group_set <= prior;
    for (int l = 0; l < LANES; l++) begin
      group_vic[4*l +: 4] <= '0;
      group_left[4*l +: 4] <= '0;
      group_right[4*l +: 4] <= '0;
      group_above[4*l +: 4] <= '0;
      group_below[4*l +: 4] <= '0;
      if (2'(l) < count) begin
        group_vic[4*l +: 4] <= victim_slice[4*(l+1) +: 4];
        group_left[4*l +: 4] <= victim_slice[4*l +: 4];
        if (!(last_group && (2'(l) == count - 2'd1)))
          group_right[4*l +: 4] <= victim_slice[4*(l+2) +: 4];
        if (!flush)
          group_above[4*l +: 4] <= above_slice[4*l +: 4];
        if (below)
          group_below[4*l +: 4] <= below_slice[4*l +: 4];
      end
    end
  end

endmodule
