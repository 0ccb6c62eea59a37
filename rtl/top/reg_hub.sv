// Register decode, top registers and master of the lane register bus.
module reg_hub
  import dfe_pkg::*;
(
  input  logic                   clk_q,
  input  logic                   rst_q,
  input  logic                   reset_done,

  // HOST ACCESS
  input  logic                   host_req,
  input  logic                   host_wr,
  input  logic [15:0]            host_addr,
  input  logic [31:0]            host_wdata,
  output logic                   host_ack,
  output logic [31:0]            host_rdata,

  // CORRELATION ENGINE
  output logic                   corr_enable,
  output logic                   corr_clear,
  input  logic                   corr_clearing,
  input  logic [31:0]            corr_sweeps,
  output logic                   acc_rd_req,
  output logic [8:0]             acc_rd_index,
  input  logic                   acc_rd_grant,
  input  logic                   acc_rd_valid,
  input  logic [63:0]            acc_rd_data,

  // LANE REGISTER BUS
  output logic [LANES-1:0]       reg_sel,
  output logic                   reg_wr,
  output logic [9:0]             reg_addr,
  output logic [31:0]            reg_wdata,
  input  logic [LANES-1:0]       reg_ack,
  input  logic [LANES-1:0][31:0] reg_rdata
);

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_TOP_INFO = 3'd1;
  localparam logic [2:0] ADDR_CORR_CTRL = 3'd2;
  localparam logic [2:0] ADDR_CORR_SWEEPS = 3'd3;
  localparam logic [2:0] ADDR_SCRATCH = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    LANE_WAIT,
    ACC_WAIT,
    DONE
  } hub_state_t;

  hub_state_t  state;
  logic        start;
  logic        is_top;
  logic        is_acc;
  logic        is_lane;
  logic        acc_low_read;
  logic [2:0]  lane;
  logic [2:0]  lane_index;
  logic [31:0] scratch;
  logic [31:0] acc_high;                  // high half of the last low-half read
  logic [31:0] top_rdata;

  // DECODE
  assign start = state == IDLE && host_req && reset_done;
  assign is_top = host_addr[15:3] == '0;
  assign is_acc = host_addr[15:10] == 6'b010000;
  assign is_lane = host_addr[15:13] == 3'b100;
  assign acc_low_read = is_acc && !host_wr && !host_addr[0];
  assign lane = host_addr[12:10];

  always_comb begin
    top_rdata = '0;
    if (is_top) begin
      case (host_addr[2:0])
        ADDR_ID:          top_rdata = TOP_ID;
        ADDR_TOP_INFO:    top_rdata = 32'(DERIV_TAPS);
        ADDR_CORR_CTRL:   top_rdata = {30'd0, corr_clear || corr_clearing, corr_enable};
        ADDR_CORR_SWEEPS: top_rdata = corr_sweeps;
        ADDR_SCRATCH:     top_rdata = scratch;
        default:          top_rdata = '0;
      endcase
    end else if (is_acc) begin
      top_rdata = acc_high;
    end
  end

  // ACCESS STATE
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && is_lane) begin
            state <= LANE_WAIT;
          end else if (start && acc_low_read) begin
            state <= ACC_WAIT;
          end else if (start) begin
            state <= DONE;
          end
        end
        LANE_WAIT: begin
          if (reg_ack[lane_index]) begin
            state <= DONE;
          end
        end
        ACC_WAIT: begin
          if (acc_rd_valid) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign host_ack = state == DONE;

  // READ DATA
  always_ff @(posedge clk_q) begin
    if (start && !host_wr && !is_lane && !acc_low_read) begin
      host_rdata <= top_rdata;
    end else if (state == LANE_WAIT && reg_ack[lane_index]) begin
      host_rdata <= reg_rdata[lane_index];
    end else if (state == ACC_WAIT && acc_rd_valid) begin
      host_rdata <= acc_rd_data[31:0];
    end
  end

  // TOP REGISTERS
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      corr_enable <= 1'b0;
      corr_clear <= 1'b0;
      scratch <= '0;
    end else begin
      corr_clear <= 1'b0;
      if (start && host_wr && is_top && host_addr[2:0] == ADDR_CORR_CTRL) begin
        corr_enable <= host_wdata[0];
        corr_clear <= host_wdata[1];
      end
      if (start && host_wr && is_top && host_addr[2:0] == ADDR_SCRATCH) begin
        scratch <= host_wdata;
      end
    end
  end

  // ACCUMULATOR WINDOW
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      acc_rd_req <= 1'b0;
    end else if (start && acc_low_read) begin
      acc_rd_req <= 1'b1;
    end else if (acc_rd_grant) begin
      acc_rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_q) begin
    if (start && acc_low_read) begin
      acc_rd_index <= host_addr[9:1];
    end
  end

  always_ff @(posedge clk_q) begin
    if (state == ACC_WAIT && acc_rd_valid) begin
      acc_high <= acc_rd_data[63:32];
    end
  end

  // LANE REGISTER BUS
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      reg_sel <= '0;
    end else if (start && is_lane) begin
      reg_sel <= LANES'(1) << lane;
    end else begin
      reg_sel <= '0;
    end
  end

  always_ff @(posedge clk_q) begin
    if (start && is_lane) begin
      reg_wr <= host_wr;
      reg_addr <= host_addr[9:0];
      reg_wdata <= host_wdata;
      lane_index <= lane;
    end
  end

  // CHECKS
  one_lane_selected : assert property (
    @(posedge clk_q) disable iff (rst_q)
    $onehot0(reg_sel)
  );

  lane_ack_only_when_waiting : assert property (
    @(posedge clk_q) disable iff (rst_q)
    |reg_ack |-> state == LANE_WAIT
  );

endmodule
