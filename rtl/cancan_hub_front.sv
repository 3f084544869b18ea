// Lane front: table lookups for one cell, registered at the hub
module cancan_hub_front (
  input  logic         gclk,
  input  logic         rst,

  input  logic         valid,
  input  logic         last,
  input  logic [1:0]   set,
  input  logic [3:0]   vic,
  input  logic [3:0]   left,
  input  logic [3:0]   right,
  input  logic [3:0]   above,
  input  logic [3:0]   below,

  input  logic [255:0] up_table,
  input  logic [255:0] lo_table,
  input  logic [511:0] bl_table,

  output logic         front_valid,
  output logic         front_last,
  output logic [5:0]   front_row,
  output logic [15:0]  front_nu,
  output logic [15:0]  front_nl,
  output logic [1:0]   front_set
);

  logic [1:0] bitline_class;

  assign bitline_class = bl_table[2*{left, right} +: 2];

  always_ff @(posedge gclk) begin
    if (rst)
      front_valid <= 1'b0;
    else
      front_valid <= valid;
  end

  always_ff @(posedge gclk) begin
    front_last <= last && valid;
    front_set <= set;
    front_row <= {vic, bitline_class};
    front_nu <= up_table[16*above +: 16];
    front_nl <= lo_table[16*below +: 16];
  end

endmodule
