// AHB-Lite slave on hclk. Size, alignment and address are checked here, in
// the address phase, so a refused access never crosses. Every other beat is
// handed to the core domain by a four-phase req/ack handshake, with the word
// address, write flag and write data held in registers while req is up. The
// data phase ends OKAY when ack returns a good response, and otherwise with a
// two-cycle ERROR, as it also does while the core domain is seen in reset.
module cancan_host_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req,
  output logic [10:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        slave_rst;
  logic        core_in_reset;
  logic        ack_seen;
  logic        early;
  logic        accept;
  logic        take;
  logic        refuse;
  logic        mapped;
  logic        ready_state;
  logic        error_state;
  logic [31:0] rdata;

  // Synchronizers
  cancan_reset_sync u_slave_reset (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst       (slave_rst)
  );

  cancan_reset_sync u_core_reset (
    .clk       (hclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_in_reset)
  );

  cancan_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Address phase checks
  assign accept = hsel & htrans[1] & hready;

  assign mapped = haddr[12] | (haddr[12:8] == 5'b00001) | (haddr[12:3] == 10'd0);

  assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~mapped | core_in_reset;

  assign take = accept & ~slave_rst & ((state == IDLE & ~early) | state == DONE | state == ERROR_LAST);

  // An address phase accepted while the slave is still leaving reset is
  // recorded here and answered with ERROR once the slave runs. The flop is
  // cleared by the raw hresetn, which the fabric releases synchronously to
  // hclk, because the synchronized reset would still hide the access.
  always_ff @(posedge hclk) begin
    if (!hresetn)
      early <= 1'b0;
    else if (slave_rst & accept)
      early <= 1'b1;
    else if (~slave_rst)
      early <= 1'b0;
  end

  // Transfer state
  always_ff @(posedge hclk) begin
    if (slave_rst) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (early)
            state <= ERROR_LAST;
          else if (take & refuse)
            state <= ERROR_FIRST;
          else if (take)
            state <= ISSUE;
        end

        // A new req waits for the previous ack to fall. After a reset of
        // either side the core may still answer the dropped request, and
        // that ack must not be taken for this one.
        ISSUE: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (~ack_seen) begin
            state <= WAIT;
            req   <= 1'b1;
          end
        end

        WAIT: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            req   <= 1'b0;
          end else if (ack_seen & ack_error) begin
            state <= ERROR_FIRST;
            req   <= 1'b0;
          end else if (ack_seen) begin
            state <= DONE;
            req   <= 1'b0;
          end
        end

        DONE: begin
          if (core_in_reset)
            state <= ERROR_FIRST;
          else if (take & refuse)
            state <= ERROR_FIRST;
          else if (take)
            state <= ISSUE;
          else
            state <= IDLE;
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end

        ERROR_LAST: begin
          if (take & refuse)
            state <= ERROR_FIRST;
          else if (take)
            state <= ISSUE;
          else
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request and returned data
  always_ff @(posedge hclk) begin
    if (take) begin
      req_addr  <= haddr[12:2];
      req_write <= hwrite;
    end

    if (state == ISSUE)
      req_wdata <= hwdata;

    if (state == WAIT & ack_seen)
      rdata <= ack_rdata;
  end

  // Bus outputs
  assign ready_state = (state == IDLE & ~early) | (state == DONE & ~core_in_reset) | state == ERROR_LAST;

  assign error_state = (state == IDLE & early) | state == ERROR_FIRST | state == ERROR_LAST;

  // While the slave is in reset only a recorded early access holds the bus.
  assign hreadyout = slave_rst ? ~early : ready_state;

  assign hresp = ~slave_rst & error_state;

  assign hrdata = (state == DONE & ~req_write & ~slave_rst & ~core_in_reset) ? rdata : 32'd0;

endmodule
