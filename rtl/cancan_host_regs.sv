// Core side of the host interface. A rising req, seen through a synchronizer,
// copies the held address and data into clk registers, and the access is made
// from those copies in the next cycle, where the idle test and any table write
// fall on the same edge. Read data and response are registered and held
// behind ack, which falls once req is seen low.
module cancan_host_regs #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_en,
  input  logic                req,
  input  logic [10:0]         req_addr,
  input  logic                req_write,
  input  logic [31:0]         req_wdata,
  output logic                ack,
  output logic [31:0]         ack_rdata,
  output logic                ack_error,
  output logic                enable,
  output logic [255:0]        up_table,
  output logic [255:0]        lo_table,
  output logic [511:0]        bl_table,
  output logic [191:0]        prior_table,
  input  logic                engine_empty,
  input  logic                run_open,
  input  logic                err_frame_set,
  input  logic                err_first_set,
  output logic                lt_wr,
  output logic                lt_rd,
  output logic [5:0]          lt_row,
  output logic [3:0]          lt_word,
  output logic [31:0]         lt_wdata,
  input  logic [LANES*32-1:0] lt_rdata,
  input  logic [LANES-1:0]    lt_rvalid
);

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    LT_WAIT,
    ANSWER
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        fresh;
  logic        start;
  logic        dropped;
  logic        exec;
  logic [10:0] addr;
  logic        write;
  logic [31:0] wdata;
  logic        ctrl_enable;
  logic [1:0]  ctrl_lane;
  logic        err_frame;
  logic        err_first;
  logic        idle;
  logic        is_ctrl;
  logic        is_status;
  logic        is_table;
  logic        is_lt;
  logic        refuse;
  logic        table_write;
  logic        ctrl_write;
  logic        status_write;
  logic        lt_write;
  logic        lt_read;
  logic        lt_wr_q;
  logic        lt_rd_q;
  logic [1:0]  lane;
  logic        lane_rvalid;
  logic [31:0] lane_rdata;
  logic [31:0] table_rdata;
  logic [31:0] read_word;

  cancan_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // Handshake
  // fresh is cleared by reset, so a req that is still high when the core
  // leaves reset is not taken as a new access. Only a req seen low first
  // counts. A req that falls during an access (the fabric side was reset)
  // sets fresh again, and the access then ends without ack.
  assign start = state == IDLE & req_seen & fresh;

  assign dropped = fresh | ~req_seen;

  assign exec = state == EXEC & ~core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      ack   <= 1'b0;
      fresh <= 1'b0;
    end else begin
      if (start)
        fresh <= 1'b0;
      else if (~req_seen)
        fresh <= 1'b1;

      case (state)
        IDLE: begin
          if (start)
            state <= EXEC;
        end

        EXEC: begin
          if (lt_read) begin
            state <= LT_WAIT;
          end else if (dropped) begin
            state <= IDLE;
          end else begin
            state <= ANSWER;
            ack   <= 1'b1;
          end
        end

        // The lanes answer a fixed number of cycles after lt_rd, so the
        // read is always waited out, even when req has fallen.
        LT_WAIT: begin
          if (lane_rvalid & dropped) begin
            state <= IDLE;
          end else if (lane_rvalid) begin
            state <= ANSWER;
            ack   <= 1'b1;
          end
        end

        ANSWER: begin
          if (~req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request copy
  always_ff @(posedge clk) begin
    if (start) begin
      addr  <= req_addr;
      write <= req_write;
      wdata <= req_wdata;
    end
  end

  // Decode
  assign is_ctrl = addr == 11'h000;
  assign is_status = addr == 11'h001;
  assign is_table = addr[10:6] == 5'b00001;
  assign is_lt = addr[10];

  assign idle = ~ctrl_enable & engine_empty;

  assign refuse = (is_lt | (is_table & write)) & ~idle;

  assign table_write = exec & is_table & write & idle;
  assign ctrl_write = exec & is_ctrl & write;
  assign status_write = exec & is_status & write;
  assign lt_write = exec & is_lt & write & idle;
  assign lt_read = exec & is_lt & ~write & idle;

  // Control and status
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctrl_enable <= 1'b0;
      ctrl_lane   <= 2'd0;
      err_frame   <= 1'b0;
      err_first   <= 1'b0;
    end else begin
      if (ctrl_write) begin
        ctrl_enable <= wdata[0];
        ctrl_lane   <= wdata[5:4];
      end

      err_frame <= err_frame_set | (err_frame & ~(status_write & wdata[8]));
      err_first <= err_first_set | (err_first & ~(status_write & wdata[9]));
    end
  end

  assign enable = ctrl_enable;

  // Tables
  cancan_host_tables u_tables (
    .clk         (clk),
    .test_en     (test_en),
    .write       (table_write),
    .index       (addr[5:0]),
    .wdata       (wdata),
    .rdata       (table_rdata),
    .up_table    (up_table),
    .lo_table    (lo_table),
    .bl_table    (bl_table),
    .prior_table (prior_table)
  );

  // Likelihood table
  always_ff @(posedge clk) begin
    if (core_rst) begin
      lt_wr_q <= 1'b0;
      lt_rd_q <= 1'b0;
    end else begin
      lt_wr_q <= lt_write;
      lt_rd_q <= lt_read;
    end
  end

  // The strobes are masked by the reset, which asserts at once, so that no
  // lane write or read starts after the core has entered reset.
  assign lt_wr = lt_wr_q & ~core_rst;
  assign lt_rd = lt_rd_q & ~core_rst;
  assign lt_row = addr[9:4];
  assign lt_word = addr[3:0];
  assign lt_wdata = wdata;

  // Lanes from LANES upward read as lane 0.
  assign lane = (32'(ctrl_lane) < LANES) ? ctrl_lane : 2'd0;

  always_comb begin
    lane_rvalid = 1'b0;
    lane_rdata  = 32'd0;
    for (int k = 0; k < LANES; k++) begin
      if (lane == 2'(k)) begin
        lane_rvalid = lt_rvalid[k];
        lane_rdata  = lt_rdata[32*k +: 32];
      end
    end
  end

  // Response
  always_comb begin
    read_word = 32'd0;
    if (is_ctrl)
      read_word = {26'd0, ctrl_lane, 3'd0, ctrl_enable};
    if (is_status)
      read_word = {22'd0, err_first, err_frame, 6'd0, run_open, idle};
    if (is_table)
      read_word = table_rdata;
  end

  always_ff @(posedge clk) begin
    if (exec) begin
      ack_rdata <= read_word;
      ack_error <= refuse;
    end else if (state == LT_WAIT & lane_rvalid) begin
      ack_rdata <= lane_rdata;
      ack_error <= 1'b0;
    end
  end

endmodule
