// One lane: offset, gain, skew and I/Q correction of sub-ADC lane_id, with its estimators.
module dfe_lane
  import dfe_pkg::*;
  import lane_pkg::*;
(
  // CLOCKS
  input  logic                   clk_smp,
  input  logic                   clk_h,
  input  logic                   clk_q,

  // RESETS
  input  logic                   rst_smp,
  input  logic                   rst_h,
  input  logic                   rst_q,

  // STRAP
  input  logic [2:0]             lane_id,

  // SAMPLE IN
  input  logic                   smp_valid,
  input  logic [11:0]            smp_i,
  input  logic [11:0]            smp_q,

  // EXCHANGE
  output logic [23:0]            xo_data,
  input  logic [24*XI_SLOTS-1:0] xi_data,

  // NEIGHBOR RESULTS
  input  logic                   nb_valid,
  input  logic [55:0]            nb_data,

  // RESULT
  output logic                   dout_valid,
  output logic [13:0]            dout_i,
  output logic [13:0]            dout_q,

  // REGISTER BUS
  input  logic                   reg_sel,
  input  logic                   reg_wr,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // SCAN
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // RESET TREES
  logic rst_smp_leaf;
  logic rst_h_leaf;
  logic rst_q_leaf;

  lane_reset u_reset (
    .clk_smp      (clk_smp),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .rst_smp      (rst_smp),
    .rst_h        (rst_h),
    .rst_q        (rst_q),
    .rst_smp_leaf (rst_smp_leaf),
    .rst_h_leaf   (rst_h_leaf),
    .rst_q_leaf   (rst_q_leaf)
  );

  // COEFFICIENTS
  logic [COEFS-1:0][COEF_W-1:0] coef;

  // INPUT AND ROW VALIDITY
  logic                    in_valid;
  logic signed [SMP_W-1:0] in_i;
  logic signed [SMP_W-1:0] in_q;

  lane_in u_in (
    .clk_smp   (clk_smp),
    .rst_smp   (rst_smp_leaf),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q)
  );

  row_valid u_valid (
    .clk_smp   (clk_smp),
    .rst_smp   (rst_smp_leaf),
    .in_valid  (in_valid),
    .out_valid (dout_valid)
  );

  // DATAPATH
  logic signed [DERIV_W-1:0] deriv_i;
  logic signed [DERIV_W-1:0] deriv_q;
  logic signed [OUT_W-1:0]   s_i;
  logic signed [OUT_W-1:0]   s_q;
  logic [OUT_W-1:0]          dout_sq;

  dp_offset_gain u_offset_gain (
    .clk_smp (clk_smp),
    .in_i    (in_i),
    .in_q    (in_q),
    .off_i   (coef[C_OFF_I]),
    .off_q   (coef[C_OFF_Q]),
    .gain_i  (coef[C_GAIN_I]),
    .gain_q  (coef[C_GAIN_Q]),
    .xo_data (xo_data)
  );

  dp_deriv u_deriv (
    .clk_smp (clk_smp),
    .lane_id (lane_id),
    .xi_data (xi_data),
    .deriv_i (deriv_i),
    .deriv_q (deriv_q)
  );

  dp_skew u_skew (
    .clk_smp (clk_smp),
    .xo_data (xo_data),
    .deriv_i (deriv_i),
    .deriv_q (deriv_q),
    .skew_i  (coef[C_SKEW_I]),
    .skew_q  (coef[C_SKEW_Q]),
    .s_i     (s_i),
    .s_q     (s_q)
  );

  dp_iq u_iq (
    .clk_smp  (clk_smp),
    .s_i      (s_i),
    .s_q      (s_q),
    .iq_gain  (coef[C_IQ_GAIN]),
    .iq_phase (coef[C_IQ_PHASE]),
    .dout_i   (dout_i),
    .dout_q   (dout_q),
    .dout_sq  (dout_sq)
  );

  // REGISTERS
  logic [COEFS-1:0]      est_freeze;
  logic [COEFS-1:0][4:0] mu;
  logic [26:0]           pref;
  logic                  est_access;
  logic                  coef_wr;
  logic [2:0]            coef_wr_index;
  logic [COEF_W-1:0]     coef_wr_data;
  logic                  log_freeze;
  logic [7:0]            log_decim;
  logic                  log_ctrl_wr;
  logic                  log_read_start;
  logic                  log_read_ready;
  logic [31:0]           log_read_data;
  logic [31:0]           log_read_hold;
  logic [7:0]            log_pointer;
  logic                  log_wrapped;

  lane_regs u_regs (
    .clk_q          (clk_q),
    .rst_q          (rst_q_leaf),
    .lane_id        (lane_id),
    .reg_sel        (reg_sel),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .est_freeze     (est_freeze),
    .mu             (mu),
    .pref           (pref),
    .est_access     (est_access),
    .coef_wr        (coef_wr),
    .coef_wr_index  (coef_wr_index),
    .coef_wr_data   (coef_wr_data),
    .coef           (coef),
    .log_freeze     (log_freeze),
    .log_decim      (log_decim),
    .log_ctrl_wr    (log_ctrl_wr),
    .log_read_start (log_read_start),
    .log_read_ready (log_read_ready),
    .log_read_data  (log_read_data),
    .log_read_hold  (log_read_hold),
    .log_pointer    (log_pointer),
    .log_wrapped    (log_wrapped)
  );

  // ESTIMATORS
  lms_est u_lms (
    .clk_smp       (clk_smp),
    .clk_h         (clk_h),
    .rst_smp       (rst_smp_leaf),
    .rst_h         (rst_h_leaf),
    .scan_en       (scan_en),
    .lane_id       (lane_id),
    .in_valid      (in_valid),
    .own_valid     (dout_valid),
    .own_i         (dout_i),
    .own_q         (dout_q),
    .own_sq        (dout_sq),
    .nb_valid      (nb_valid),
    .nb_data       (nb_data),
    .freeze        (est_freeze),
    .mu            (mu),
    .pref          (pref),
    .est_access    (est_access),
    .coef_wr       (coef_wr),
    .coef_wr_index (coef_wr_index),
    .coef_wr_data  (coef_wr_data),
    .coef          (coef)
  );

  // COEFFICIENT LOG
  coef_log u_log (
    .clk_q         (clk_q),
    .rst_q         (rst_q_leaf),
    .scan_en       (scan_en),
    .coef          (coef),
    .log_freeze    (log_freeze),
    .log_decim     (log_decim),
    .log_ctrl_wr   (log_ctrl_wr),
    .read_start    (log_read_start),
    .read_word     (reg_addr[8:1]),
    .read_ready    (log_read_ready),
    .read_data     (log_read_data),
    .read_hold     (log_read_hold),
    .write_pointer (log_pointer),
    .wrapped       (log_wrapped)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 4'b0000;

endmodule
