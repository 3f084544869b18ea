// Pass scheduler. It owns the roles of the three line buffers (write, victim,
// below), stores incoming beats into the write buffer and walks the gather
// position through the victim, a group of up to LANES cells a cycle. A pass
// ends after its last group and the roles rotate on that edge when the next
// victim is complete and its first rows have been read ahead, so passes
// follow each other without a gap. It also tells the input stage how many
// above beats the gather will need two cycles ahead, to pace in_tready.
module cancan_hub_pass #(
  parameter int LANES = 3
) (
  input  logic        gclk,
  input  logic        rst,

  input  logic [1:0]  fifo_count,
  input  logic        head_above,
  input  logic        head_sof,
  input  logic        head_first,
  input  logic [7:0]  head_beat,
  input  logic        second_above,
  input  logic [7:0]  second_beat,

  input  logic        wr_valid,
  input  logic [7:0]  wr_beat,
  input  logic        wr_sof,
  input  logic        wr_eof,
  input  logic        wr_first,
  input  logic        wr_close,
  input  logic [1:0]  wr_prior,
  output logic        wr_take,
  output logic        release_above,
  output logic        demand,

  output logic [2:0]  buf_ce,
  output logic [2:0]  buf_we,
  output logic [23:0] buf_addr,

  output logic        start,
  output logic        crossing,
  output logic [1:0]  w_index,
  output logic [1:0]  v_index,
  output logic [1:0]  b_index,
  output logic [3:0]  offset,
  output logic [1:0]  count,
  output logic        flush,
  output logic        below,
  output logic        last_group,
  output logic [1:0]  prior,

  input  logic        lane_done,
  output logic        busy
);

  localparam int HORIZON = 2 * LANES - 1;
  localparam int LAST_START = 4096 - LANES;

  // Buffer roles and segment tags
  logic [1:0]  w_q;
  logic [1:0]  v_q;
  logic [1:0]  b_q;
  logic [1:0]  prior_q [3];
  logic [2:0]  first_q;
  logic [2:0]  close_q;
  logic [8:0]  stored;
  logic        w_full;
  logic [2:0]  w_select;
  logic [2:0]  v_select;
  logic        w_close;

  // Pass state
  logic        active;
  logic        flush_q;
  logic        below_q;
  logic [11:0] position;
  logic        prefetched;
  logic [8:0]  demanded;
  logic        demand_next;
  logic [3:0]  inflight;

  logic [7:0]  beat;
  logic        head_ok;
  logic        second_ok;
  logic [5:0]  avail;
  logic [12:0] remaining;
  logic [1:0]  limit;
  logic [12:0] position_next;
  logic        pass_end;
  logic [7:0]  next_beat;
  logic        crossing_read;
  logic        convert;
  logic        prefetch;
  logic        next_below;
  logic [7:0]  read_addr;

  logic        active_d;
  logic [11:0] position_d;
  logic        normal_d;
  logic [8:0]  demanded_d;
  logic [12:0] horizon_position;
  logic [8:0]  need;
  logic        prefetched_d;
  logic        ending_d;
  logic        demand_cur;
  logic        demand_new;

  assign w_full = stored[8];
  assign beat = position[11:4];
  assign offset = position[3:0];
  assign w_index = w_q;
  assign v_index = v_q;
  assign b_index = b_q;
  assign flush = flush_q;
  assign below = below_q;

  // Role selects
  // The roles only take the values 0 to 2. The tags are read through
  // one-hot selects so that the unused value 3 reads zero rather than x.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      w_select[i] = (w_q == 2'(i));
      v_select[i] = (v_q == 2'(i));
    end
  end

  assign prior = ({2{v_select[0]}} & prior_q[0]) | ({2{v_select[1]}} & prior_q[1]) | ({2{v_select[2]}} & prior_q[2]);
  assign w_close = |(close_q & w_select);

  // Above cells on hand
  assign head_ok = (fifo_count != 2'd0) && head_above && (head_beat == beat);
  assign second_ok = head_ok && (fifo_count == 2'd2) && second_above && ({1'b0, second_beat} == {1'b0, beat} + 9'd1);

  always_comb begin
    if (!head_ok)
      avail = 6'd0;
    else if (second_ok)
      avail = 6'd32 - {2'b00, offset};
    else
      avail = 6'd16 - {2'b00, offset};
  end

  // Group size
  assign remaining = 13'd4096 - {1'b0, position};

  always_comb begin
    if (flush_q || (avail >= 6'(LANES)))
      limit = 2'(LANES);
    else
      limit = avail[1:0];
  end

  always_comb begin
    if (!active)
      count = 2'd0;
    else if (remaining < 13'(limit))
      count = remaining[1:0];
    else
      count = limit;
  end

  assign position_next = {1'b0, position} + {11'd0, count};
  assign pass_end = active && position_next[12];
  assign last_group = pass_end;
  assign next_beat = position_next[11:4];
  assign crossing = (count != 2'd0) && (position_next[12:4] != {1'b0, beat});
  assign crossing_read = crossing && !pass_end && (next_beat != 8'd255);

  // The first segment of a new run arrived where this pass expected its
  // above neighbor, so the open run ends here and the pass becomes a flush.
  assign convert = active && !flush_q && (position == 12'd0) && (fifo_count != 2'd0) && head_sof && head_first;

  // Read-ahead and role rotation
  assign prefetch = !prefetched && w_full && (!active || (beat == 8'd255));
  assign start = prefetched && (!active || pass_end);
  assign next_below = !(|(first_q & w_select));

  assign wr_take = wr_valid && !w_full;
  assign release_above = head_ok && crossing;

  // Line-buffer ports
  assign read_addr = next_beat + 8'd1;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      buf_ce[i] = 1'b0;
      buf_we[i] = 1'b0;
      buf_addr[8*i +: 8] = read_addr;
      if (w_q == 2'(i)) begin
        buf_ce[i] = wr_take || prefetch || start;
        buf_we[i] = wr_take;
        if (wr_take)
          buf_addr[8*i +: 8] = stored[7:0];
        else
          buf_addr[8*i +: 8] = {7'd0, start};
      end
      if (v_q == 2'(i)) begin
        buf_ce[i] = crossing_read || ((prefetch || start) && next_below);
        if (prefetch || start)
          buf_addr[8*i +: 8] = {7'd0, start};
      end
      if (b_q == 2'(i))
        buf_ce[i] = crossing_read && below_q;
    end
  end

  // Above beats wanted by the group two cycles from now
  assign active_d = start || (active && !pass_end);
  assign position_d = start ? 12'd0 : position_next[11:0];
  assign normal_d = start ? !w_close : !(flush_q || convert);
  assign demanded_d = start ? {8'd0, demand_next} : demanded;
  assign horizon_position = {1'b0, position_d} + 13'(HORIZON);

  always_comb begin
    if (horizon_position[12])
      need = 9'd256;
    else
      need = {1'b0, horizon_position[11:4]} + 9'd1;
  end

  assign prefetched_d = !start && (prefetched || prefetch);
  assign ending_d = !active_d || (position_d >= 12'(LAST_START));
  assign demand_cur = active_d && normal_d && (need > demanded_d);
  assign demand_new = !demand_next && prefetched_d && ending_d && !w_close;
  assign demand = demand_cur || demand_new;

  assign busy = active || (stored != 9'd0) || (inflight != 4'd0);

  // Roles and stores
  always_ff @(posedge gclk) begin
    if (rst) begin
      w_q <= 2'd0;
      v_q <= 2'd1;
      b_q <= 2'd2;
      stored <= 9'd0;
      first_q <= 3'b000;
      close_q <= 3'b000;
      for (int i = 0; i < 3; i++)
        prior_q[i] <= 2'd0;
    end else begin
      if (start) begin
        w_q <= b_q;
        v_q <= w_q;
        b_q <= v_q;
        stored <= 9'd0;
      end else if (wr_take) begin
        stored <= stored + 9'd1;
      end
      for (int i = 0; i < 3; i++) begin
        if (wr_take && wr_sof && w_select[i]) begin
          prior_q[i] <= wr_prior;
          first_q[i] <= wr_first;
        end
        if (wr_take && wr_eof && w_select[i])
          close_q[i] <= wr_close;
      end
    end
  end

  // Pass progress
  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
      flush_q <= 1'b0;
      below_q <= 1'b0;
      position <= 12'd0;
      prefetched <= 1'b0;
      demanded <= 9'd0;
      demand_next <= 1'b0;
    end else begin
      active <= active_d;
      position <= position_d;
      prefetched <= prefetched_d;
      if (start) begin
        flush_q <= w_close;
        below_q <= next_below;
      end else if (convert) begin
        flush_q <= 1'b1;
      end
      if (demand_cur)
        demanded <= demanded_d + 9'd1;
      else
        demanded <= demanded_d;
      if (start)
        demand_next <= 1'b0;
      else if (demand_new)
        demand_next <= 1'b1;
    end
  end

  // Groups between the gather register and the skid
  always_ff @(posedge gclk) begin
    if (rst)
      inflight <= 4'd0;
    else
      inflight <= inflight + {3'd0, count != 2'd0} - {3'd0, lane_done};
  end

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(wr_take && (wr_beat != stored[7:0])));
      assert (!(demand_cur && demand_new));
    end
  end

endmodule
