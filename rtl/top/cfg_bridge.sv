// Register port bridge from clk_cfg to clk_q, a four-phase level handshake.
module cfg_bridge (
  // CLK_CFG HALF
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_wr,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CLK_Q HALF
  input  logic        clk_q,
  input  logic        rst_q,
  input  logic        reset_done,
  output logic        host_req,
  output logic        host_wr,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  localparam int IDLE_WAIT = 8;

  typedef enum logic [2:0] {
    WAIT,
    IDLE,
    REQ,
    ACKED,
    WITHDRAW
  } cfg_state_t;

  cfg_state_t  state;
  logic [2:0]  idle_count;
  logic        req_level;
  logic        req_seen;
  logic        ack_level;
  logic        ack_seen;
  logic        done_seen;
  logic        pay_wr;
  logic [15:0] pay_addr;
  logic [31:0] pay_wdata;

  // SYNCHRONIZERS
  sync_bit u_req_sync (
    .clk (clk_q),
    .d   (req_level),
    .q   (req_seen)
  );

  sync_bit u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  sync_bit u_done_sync (
    .clk (clk_cfg),
    .d   (reset_done),
    .q   (done_seen)
  );

  // CLK_CFG HANDSHAKE
  // After rst_cfg_n the half waits until the clk_q half has looked idle for
  // IDLE_WAIT cycles, which outlasts any access that the clk_q half had
  // already started. A request not yet acknowledged when reset_done is seen
  // low is withdrawn and issued again once reset_done is back.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      state <= WAIT;
      idle_count <= '0;
      req_level <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (ack_seen || !done_seen) begin
            idle_count <= '0;
          end else if (idle_count == 3'(IDLE_WAIT - 1)) begin
            state <= IDLE;
          end else begin
            idle_count <= idle_count + 1'b1;
          end
        end
        IDLE: begin
          if (cfg_req && done_seen) begin
            state <= REQ;
            req_level <= 1'b1;
          end
        end
        REQ: begin
          if (!done_seen) begin
            state <= WITHDRAW;
            req_level <= 1'b0;
          end else if (ack_seen) begin
            state <= ACKED;
            req_level <= 1'b0;
            cfg_ack <= 1'b1;
          end
        end
        ACKED: begin
          if (!cfg_req && !ack_seen) begin
            state <= IDLE;
            cfg_ack <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen && done_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CLK_CFG PAYLOAD
  always_ff @(posedge clk_cfg) begin
    if (state == IDLE) begin
      pay_wr <= cfg_wr;
      pay_addr <= cfg_addr;
      pay_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (state == REQ && done_seen && ack_seen) begin
      cfg_rdata <= host_rdata;
    end
  end

  // CLK_Q HALF
  assign host_req = req_seen && !ack_level;
  assign host_wr = pay_wr;
  assign host_addr = pay_addr;
  assign host_wdata = pay_wdata;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      ack_level <= 1'b0;
    end else if (host_ack) begin
      ack_level <= 1'b1;
    end else if (!req_seen) begin
      ack_level <= 1'b0;
    end
  end

  // CHECKS
  ack_ends_request : assert property (
    @(posedge clk_cfg) disable iff (!rst_cfg_n)
    !(req_level && cfg_ack)
  );

  payload_held : assert property (
    @(posedge clk_cfg) disable iff (!rst_cfg_n)
    $past(req_level) |-> $stable(pay_addr) && $stable(pay_wdata) && $stable(pay_wr)
  );

endmodule
