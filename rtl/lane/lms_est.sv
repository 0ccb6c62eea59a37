// Blind LMS estimators of the eight lane coefficients on the half-rate clock.
module lms_est
  import dfe_pkg::*;
  import lane_pkg::*;
(
  input  logic                          clk_smp,
  input  logic                          clk_h,
  input  logic                          rst_smp,
  input  logic                          rst_h,
  input  logic                          scan_en,
  input  logic [2:0]                    lane_id,

  // ERROR TERMS
  input  logic                          in_valid,       // lane input register, loop check only
  input  logic                          own_valid,      // C15
  input  logic signed [OUT_W-1:0]       own_i,
  input  logic signed [OUT_W-1:0]       own_q,
  input  logic signed [OUT_W-1:0]       own_sq,
  input  logic                          nb_valid,       // C16
  input  logic [55:0]                   nb_data,

  // CONFIGURATION
  input  logic [COEFS-1:0]              freeze,
  input  logic [COEFS-1:0][4:0]         mu,
  input  logic [26:0]                   pref,
  input  logic                          est_access,
  input  logic                          coef_wr,
  input  logic [2:0]                    coef_wr_index,
  input  logic [COEF_W-1:0]             coef_wr_data,

  // COEFFICIENT REGISTERS
  output logic [COEFS-1:0][COEF_W-1:0]  coef
);

  // ROW REGISTERS
  logic signed [OUT_W-1:0] row_i;             // C16, aligned with nb_data
  logic signed [OUT_W-1:0] row_q;
  logic signed [OUT_W-1:0] row_sq;
  logic                    row_valid;
  logic signed [OUT_W-1:0] prior_i;           // previous row
  logic signed [OUT_W-1:0] prior_q;
  logic signed [OUT_W-1:0] prior_sq;
  logic                    prior_valid;
  logic signed [OUT_W-1:0] lower_prior_i;
  logic signed [OUT_W-1:0] lower_prior_q;
  logic                    lower_prior_valid;

  always_ff @(posedge clk_smp) begin
    row_i <= own_i;
    row_q <= own_q;
    row_sq <= own_sq;
    prior_i <= row_i;
    prior_q <= row_q;
    prior_sq <= row_sq;
    lower_prior_i <= nb_data[13:0];
    lower_prior_q <= nb_data[27:14];
  end

  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      row_valid <= 1'b0;
      prior_valid <= 1'b0;
      lower_prior_valid <= 1'b0;
    end else begin
      row_valid <= own_valid;
      prior_valid <= row_valid;
      lower_prior_valid <= nb_valid;
    end
  end

  // TERM SELECTION
  // Lane 0 takes its lower neighbor (lane 7) from the previous row. Lane 7 takes
  // its own terms and lane 6 from the previous row, since its upper neighbor
  // (lane 0) of row r is the next full-rate sample.
  logic                    is_lane0;
  logic                    is_lane7;
  logic signed [OUT_W-1:0] term_i;
  logic signed [OUT_W-1:0] term_q;
  logic signed [OUT_W-1:0] term_sq;
  logic                    term_valid;
  logic signed [OUT_W-1:0] lower_i;
  logic signed [OUT_W-1:0] lower_q;
  logic                    lower_valid;
  logic                    set_valid;

  assign is_lane0 = (lane_id == 3'd0);
  assign is_lane7 = (lane_id == 3'd7);

  assign term_i = is_lane7 ? prior_i : row_i;
  assign term_q = is_lane7 ? prior_q : row_q;
  assign term_sq = is_lane7 ? prior_sq : row_sq;
  assign term_valid = is_lane7 ? prior_valid : row_valid;

  assign lower_i = (is_lane0 || is_lane7) ? lower_prior_i : nb_data[13:0];
  assign lower_q = (is_lane0 || is_lane7) ? lower_prior_q : nb_data[27:14];
  assign lower_valid = (is_lane0 || is_lane7) ? lower_prior_valid : nb_valid;
  assign set_valid = term_valid && lower_valid && nb_valid;

  // ESTIMATOR CLOCK GATE
  // Lane 0 holds its skew coefficients as the timing reference of all lanes.
  logic [COEFS-1:0] hold;
  logic             est_enable;
  logic             clk_est;

  assign hold = freeze | (is_lane0 ? 8'b0011_0000 : 8'b0000_0000);
  assign est_enable = !(&hold) || rst_h || est_access || coef_wr;

  clock_gate u_gate (
    .clk         (clk_h),
    .enable      (est_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_est)
  );

  // STAGE 1 CAPTURE
  // nb_data arrives late from the top's output register, so it is captured
  // with no logic but the lower neighbor choice, and differenced in stage 2.
  logic signed [OUT_W-1:0] cap_i;
  logic signed [OUT_W-1:0] cap_q;
  logic signed [OUT_W-1:0] cap_sq;
  logic signed [OUT_W-1:0] cap_lower_i;
  logic signed [OUT_W-1:0] cap_lower_q;
  logic signed [OUT_W-1:0] cap_upper_i;
  logic signed [OUT_W-1:0] cap_upper_q;
  logic                    cap_valid;

  always_ff @(posedge clk_est) begin
    cap_i <= term_i;
    cap_q <= term_q;
    cap_sq <= term_sq;
    cap_lower_i <= lower_i;
    cap_lower_q <= lower_q;
    cap_upper_i <= nb_data[41:28];
    cap_upper_q <= nb_data[55:42];
  end

  always_ff @(posedge clk_est) begin
    if (rst_h)
      cap_valid <= 1'b0;
    else
      cap_valid <= set_valid;
  end

  // STAGE 2 GRADIENTS
  logic signed [27:0] power_i;
  logic signed [27:0] power_q;
  logic signed [27:0] power_sq;
  logic signed [27:0] product_iq;
  logic signed [27:0] reference;
  logic signed [OUT_W:0] slope_i;
  logic signed [OUT_W:0] slope_q;

  assign power_i = cap_i * cap_i;
  assign power_q = cap_q * cap_q;
  assign power_sq = cap_sq * cap_sq;
  assign product_iq = cap_i * cap_q;
  assign reference = $signed({1'b0, pref});
  assign slope_i = {cap_upper_i[OUT_W-1], cap_upper_i} - {cap_lower_i[OUT_W-1], cap_lower_i};
  assign slope_q = {cap_upper_q[OUT_W-1], cap_upper_q} - {cap_lower_q[OUT_W-1], cap_lower_q};

  logic signed [OUT_W-1:0] grad_off_i;
  logic signed [OUT_W-1:0] grad_off_q;
  logic signed [27:0]      grad_gain_i;
  logic signed [27:0]      grad_gain_q;
  logic signed [28:0]      grad_skew_i;
  logic signed [28:0]      grad_skew_q;
  logic signed [27:0]      grad_iq_gain;
  logic signed [27:0]      grad_iq_phase;
  logic                    grad_valid;

  always_ff @(posedge clk_est) begin
    grad_off_i <= cap_i;
    grad_off_q <= cap_sq;
    grad_gain_i <= reference - power_i;
    grad_gain_q <= reference - power_sq;
    grad_skew_i <= cap_i * slope_i;
    grad_skew_q <= cap_q * slope_q;
    grad_iq_gain <= power_i - power_q;
    grad_iq_phase <= -product_iq;
  end

  always_ff @(posedge clk_est) begin
    if (rst_h)
      grad_valid <= 1'b0;
    else
      grad_valid <= cap_valid;
  end

  // STAGE 3 ACCUMULATE AND SATURATE
  logic [COEFS-1:0][ACC_W-1:0] gradient;
  logic [COEFS-1:0][ACC_W-1:0] step;
  logic [COEFS-1:0][ACC_W:0]   sum;
  logic [COEFS-1:0][ACC_W-1:0] bounded;
  logic [COEFS-1:0][ACC_W-1:0] acc;

  assign gradient[C_OFF_I] = {{2{grad_off_i[OUT_W-1]}}, grad_off_i, 16'h0000};
  assign gradient[C_OFF_Q] = {{2{grad_off_q[OUT_W-1]}}, grad_off_q, 16'h0000};
  assign gradient[C_GAIN_I] = {{4{grad_gain_i[27]}}, grad_gain_i};
  assign gradient[C_GAIN_Q] = {{4{grad_gain_q[27]}}, grad_gain_q};
  assign gradient[C_SKEW_I] = {{3{grad_skew_i[28]}}, grad_skew_i};
  assign gradient[C_SKEW_Q] = {{3{grad_skew_q[28]}}, grad_skew_q};
  assign gradient[C_IQ_GAIN] = {{4{grad_iq_gain[27]}}, grad_iq_gain};
  assign gradient[C_IQ_PHASE] = {{4{grad_iq_phase[27]}}, grad_iq_phase};

  for (genvar j = 0; j < COEFS; j++) begin : g_acc
    assign step[j] = $signed(gradient[j]) >>> mu[j];
    assign sum[j] = {acc[j][ACC_W-1], acc[j]} + {step[j][ACC_W-1], step[j]};
    assign bounded[j] = (sum[j][ACC_W] == sum[j][ACC_W-1]) ? sum[j][ACC_W-1:0]
                      : {sum[j][ACC_W], {(ACC_W - 1){!sum[j][ACC_W]}}};

    // A register write wins over an update in the same edge.
    always_ff @(posedge clk_est) begin
      if (rst_h)
        acc[j] <= {COEF_RESET[j], 16'h0000};
      else if (coef_wr && coef_wr_index == j)
        acc[j] <= {coef_wr_data, 16'h0000};
      else if (grad_valid && !hold[j])
        acc[j] <= bounded[j];
    end

    always_ff @(posedge clk_smp) begin
      coef[j] <= acc[j][ACC_W-1:ACC_W-COEF_W];
    end
  end

  // LMS LOOP BOUND
  // Edges are counted from the load of a row into the lane input register to the
  // load of its update into the coefficient register. Row validity travels with
  // the terms, so a coefficient may only move by an update when the rows that the
  // update used were valid at the lane input that many edges earlier.
  localparam int LOOP_OWN = 22;
  localparam int LOOP_OLD = 23;   // lanes 0 and 7, terms of the previous row
  localparam int LOOP_MAX = 24;   // oldest row behind any update

  for (genvar j = 0; j < COEFS; j++) begin : g_loop
    a_loop_bound: assert property (
      @(posedge clk_smp) disable iff (rst_smp !== 1'b0)
      (coef[j] != $past(coef[j]) && !$past(coef_wr && coef_wr_index == j, 1) && !$past(coef_wr && coef_wr_index == j, 2))
      |-> $past(in_valid, LOOP_OWN - 1) && $past(in_valid, LOOP_OWN) && $past(in_valid, LOOP_OLD)
          && (!(is_lane0 || is_lane7) || $past(in_valid, LOOP_MAX))
    );
  end

  a_coef_follows: assert property (
    @(posedge clk_smp) disable iff (rst_smp !== 1'b0)
    coef == $past({acc[7][31:16], acc[6][31:16], acc[5][31:16], acc[4][31:16],
                   acc[3][31:16], acc[2][31:16], acc[1][31:16], acc[0][31:16]})
  );

endmodule
