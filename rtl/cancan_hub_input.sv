// Input stage. It frames the stream by its own beat count, discards beats
// while no run is open and keeps accepted beats in a two-entry input register
// until they are written to the line buffer and, for above beats, passed by
// the gather. Above beats are only taken against credit from the scheduler,
// which counts the beats its next groups need, so a beat never waits long.
module cancan_hub_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        run_q,

  input  logic [63:0] in_tdata,
  input  logic [3:0]  in_tuser,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  input  logic        demand,
  input  logic        wr_take,
  input  logic        release_above,

  output logic [1:0]  fifo_count,
  output logic        head_above,
  output logic        head_sof,
  output logic        head_first,
  output logic [7:0]  head_beat,
  output logic [63:0] head_data,
  output logic        second_above,
  output logic [7:0]  second_beat,
  output logic [63:0] second_data,

  output logic        wr_valid,
  output logic [7:0]  wr_beat,
  output logic        wr_sof,
  output logic        wr_eof,
  output logic        wr_first,
  output logic        wr_close,
  output logic [1:0]  wr_prior,
  output logic [63:0] wr_data,

  output logic        run_open,
  output logic        err_frame_set,
  output logic        err_first_set
);

  typedef struct packed {
    logic [7:0] beat;
    logic       sof;
    logic       eof;
    logic       first;
    logic       close;
    logic [1:0] prior;
    logic       above;
  } tag_t;

  // Input register
  tag_t        tag_q [2];
  logic [63:0] data_q [2];
  logic [1:0]  written_q;
  logic [1:0]  fill;

  // Framing
  logic        open_q;
  logic [7:0]  beat_q;
  logic        store_q;
  logic        close_q;
  logic [2:0]  credit;
  logic        ready_q;

  logic        accept;
  logic        sof;
  logic [7:0]  beat_index;
  logic        keep;
  logic        frame_error;
  logic        seg_close;
  logic        expect_above;
  logic        push;
  logic        take;
  tag_t        new_tag;

  logic        wr_is_head;
  tag_t        wr_tag;
  logic        wr_fire;
  logic        release_store;
  logic        pop;
  logic [1:0]  written_now;

  logic [1:0]  fill_d;
  logic        open_d;
  logic [7:0]  beat_d;
  logic        store_d;
  logic [2:0]  credit_d;
  logic        ready_d;

  assign in_tready = ready_q && !rst;
  assign accept = in_tvalid && in_tready;
  assign run_open = open_q;

  // Beat classification
  assign sof = !open_q || (beat_q == 8'd0);
  assign beat_index = open_q ? beat_q : 8'd0;
  assign keep = open_q || in_tuser[0];
  assign frame_error = keep && ((in_tlast != (beat_index == 8'd255)) || (!sof && in_tuser[0]));
  assign seg_close = (sof ? in_tuser[1] : close_q) || frame_error;
  assign expect_above = open_q && ((beat_q == 8'd0) || !store_q);
  assign push = accept && keep;
  assign take = accept && expect_above;

  assign new_tag.beat = beat_index;
  assign new_tag.sof = sof;
  assign new_tag.eof = (beat_index == 8'd255);
  assign new_tag.first = sof && in_tuser[0];
  assign new_tag.close = seg_close;
  assign new_tag.prior = in_tuser[3:2];
  assign new_tag.above = sof ? !in_tuser[0] : !store_q;

  assign err_frame_set = accept && frame_error;
  assign err_first_set = accept && open_q && sof && in_tuser[0];

  // Register contents as seen by the scheduler and gather
  assign fifo_count = fill;
  assign head_above = tag_q[0].above;
  assign head_sof = tag_q[0].sof;
  assign head_first = tag_q[0].first;
  assign head_beat = tag_q[0].beat;
  assign head_data = data_q[0];
  assign second_above = tag_q[1].above;
  assign second_beat = tag_q[1].beat;
  assign second_data = data_q[1];

  // Oldest beat not yet in the line buffer
  assign wr_is_head = (fill != 2'd0) && !written_q[0];
  assign wr_valid = wr_is_head || ((fill == 2'd2) && !written_q[1]);
  assign wr_tag = wr_is_head ? tag_q[0] : tag_q[1];
  assign wr_data = wr_is_head ? data_q[0] : data_q[1];
  assign wr_beat = wr_tag.beat;
  assign wr_sof = wr_tag.sof;
  assign wr_eof = wr_tag.eof;
  assign wr_first = wr_tag.first;
  assign wr_close = wr_tag.close;
  assign wr_prior = wr_tag.prior;

  // A stored beat leaves once written, an above beat once the gather is past it
  assign wr_fire = run_q && wr_take;
  assign written_now[0] = written_q[0] || (wr_fire && wr_is_head);
  assign written_now[1] = written_q[1] || (wr_fire && !wr_is_head);
  assign release_store = (fill != 2'd0) && !tag_q[0].above && (written_q[0] || (wr_is_head && wr_take));
  assign pop = run_q && (release_store || release_above);
  assign fill_d = fill + {1'b0, push} - {1'b0, pop};

  // Framing after this edge
  always_comb begin
    open_d = open_q;
    beat_d = beat_q;
    store_d = store_q;
    if (push) begin
      open_d = !(new_tag.eof && seg_close);
      beat_d = beat_index + 8'd1;
      store_d = sof ? in_tuser[0] : store_q;
    end
  end

  assign credit_d = credit + {2'd0, run_q && demand} - {2'd0, take};

  // Above beats need credit. Any other beat needs only a free slot, which
  // also covers a run's first beat that arrives while beats are discarded.
  always_comb begin
    if (fill_d == 2'd2)
      ready_d = 1'b0;
    else if (!open_d)
      ready_d = enable;
    else if ((beat_d == 8'd0) || !store_d)
      ready_d = (credit_d != 3'd0);
    else
      ready_d = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      beat_q <= 8'd0;
      store_q <= 1'b0;
      close_q <= 1'b0;
      credit <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      open_q <= open_d;
      beat_q <= beat_d;
      store_q <= store_d;
      if (push)
        close_q <= seg_close;
      credit <= credit_d;
      ready_q <= ready_d;
    end
  end

  // Two slots, head in slot 0
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'd0;
      written_q <= 2'b00;
    end else begin
      fill <= fill_d;
      if (pop) begin
        written_q[0] <= written_now[1];
        if (push && (fill == 2'd1))
          written_q[0] <= 1'b0;
        if (push && (fill == 2'd2))
          written_q[1] <= 1'b0;
      end else begin
        written_q <= written_now;
        if (push)
          written_q[fill[0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      tag_q[0] <= tag_q[1];
      data_q[0] <= data_q[1];
      if (push && (fill == 2'd1)) begin
        tag_q[0] <= new_tag;
        data_q[0] <= in_tdata;
      end
      if (push && (fill == 2'd2)) begin
        tag_q[1] <= new_tag;
        data_q[1] <= in_tdata;
      end
    end else if (push) begin
      tag_q[fill[0]] <= new_tag;
      data_q[fill[0]] <= in_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && (fill == 2'd2)));
      assert (!(pop && (fill == 2'd0)));
      assert (!(take && (credit == 3'd0)));
      assert (credit_d != 3'd7);
      assert (!(run_q && release_above && !written_now[0]));
    end
  end

endmodule
