// Lane register bus slave: configuration, status, coefficient access and the log window.
module lane_regs
  import dfe_pkg::*;
  import lane_pkg::*;
(
  input  logic                         clk_q,
  input  logic                         rst_q,
  input  logic [2:0]                   lane_id,

  // REGISTER BUS
  input  logic                         reg_sel,
  input  logic                         reg_wr,
  input  logic [9:0]                   reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  // ESTIMATORS
  output logic [COEFS-1:0]             est_freeze,
  output logic [COEFS-1:0][4:0]        mu,
  output logic [26:0]                  pref,
  output logic                         est_access,
  output logic                         coef_wr,
  output logic [2:0]                   coef_wr_index,
  output logic [COEF_W-1:0]            coef_wr_data,
  input  logic [COEFS-1:0][COEF_W-1:0] coef,

  // COEFFICIENT LOG
  output logic                         log_freeze,
  output logic [7:0]                   log_decim,
  output logic                         log_ctrl_wr,
  output logic                         log_read_start,
  input  logic                         log_read_ready,
  input  logic [31:0]                  log_read_data,
  input  logic [31:0]                  log_read_hold,
  input  logic [7:0]                   log_pointer,
  input  logic                         log_wrapped
);

  // ADDRESS DECODE
  logic is_freeze;
  logic is_mu_a;
  logic is_mu_b;
  logic is_pref;
  logic is_log_ctrl;
  logic is_coef;
  logic is_window;
  logic write;

  assign is_freeze = reg_addr == REG_EST_FREEZE;
  assign is_mu_a = reg_addr == REG_MU_A;
  assign is_mu_b = reg_addr == REG_MU_B;
  assign is_pref = reg_addr == REG_PREF;
  assign is_log_ctrl = reg_addr == REG_LOG_CTRL;
  assign is_coef = reg_addr[9:3] == REG_COEF[9:3];
  assign is_window = reg_addr[9] == REG_LOG_WINDOW[9];
  assign write = reg_sel && reg_wr;

  // The estimator clock must run for a pending freeze or coefficient write.
  assign est_access = write && (is_freeze || is_coef);
  assign log_ctrl_wr = write && is_log_ctrl;
  assign log_read_start = reg_sel && !reg_wr && is_window && !reg_addr[0];

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      est_freeze <= EST_FREEZE_RESET;
      mu <= {COEFS{MU_RESET}};
      pref <= PREF_RESET;
      log_freeze <= 1'b1;
      log_decim <= 8'h00;
    end else begin
      if (write && is_freeze)
        est_freeze <= reg_wdata[7:0];
      for (int j = 0; j < 4; j++) begin
        if (write && is_mu_a)
          mu[j] <= reg_wdata[8*j +: 5];
        if (write && is_mu_b)
          mu[j+4] <= reg_wdata[8*j +: 5];
      end
      if (write && is_pref)
        pref <= reg_wdata[26:0];
      if (log_ctrl_wr) begin
        log_freeze <= reg_wdata[0];
        log_decim <= reg_wdata[15:8];
      end
    end
  end

  // COEFFICIENT WRITE
  // Presented for the whole clk_q cycle after the request, so both clk_h edges of
  // that cycle load the accumulator.
  always_ff @(posedge clk_q) begin
    if (rst_q)
      coef_wr <= 1'b0;
    else
      coef_wr <= write && is_coef;
  end

  always_ff @(posedge clk_q) begin
    coef_wr_index <= reg_addr[2:0];
    coef_wr_data <= reg_wdata[15:0];
  end

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] mu_a;
  logic [31:0] mu_b;

  for (genvar j = 0; j < 4; j++) begin : g_mu
    assign mu_a[8*j +: 8] = {3'b000, mu[j]};
    assign mu_b[8*j +: 8] = {3'b000, mu[j+4]};
  end

  always_comb begin
    read_value = '0;
    if (is_window)
      read_value = log_read_hold;
    else if (is_coef)
      read_value = {{16{coef[reg_addr[2:0]][15]}}, coef[reg_addr[2:0]]};
    else begin
      case (reg_addr)
        REG_LANE_INFO:  read_value = {20'h00000, 4'(DERIV_TAPS), 5'b00000, lane_id};
        REG_EST_FREEZE: read_value = {24'h000000, est_freeze};
        REG_MU_A:       read_value = mu_a;
        REG_MU_B:       read_value = mu_b;
        REG_PREF:       read_value = {5'b00000, pref};
        REG_LOG_CTRL:   read_value = {16'h0000, log_decim, 7'b0000000, log_freeze};
        REG_LOG_STATUS: read_value = {23'h000000, log_wrapped, log_pointer};
        default:        read_value = '0;
      endcase
    end
  end

  // ACKNOWLEDGE
  // Plain registers answer in the cycle after reg_sel, a low-half log read when the SRAM word arrives.
  always_ff @(posedge clk_q) begin
    if (rst_q)
      reg_ack <= 1'b0;
    else
      reg_ack <= (reg_sel && !log_read_start) || log_read_ready;
  end

  always_ff @(posedge clk_q) begin
    if (log_read_ready)
      reg_rdata <= log_read_data;
    else if (reg_sel)
      reg_rdata <= read_value;
  end

endmodule
