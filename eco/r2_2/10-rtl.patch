--- a/rtl/lane/lms_est.sv
+++ b/rtl/lane/lms_est.sv
@@ -44,6 +44,15 @@
   logic signed [OUT_W-1:0] lower_prior_i;
   logic signed [OUT_W-1:0] lower_prior_q;
   logic                    lower_prior_valid;
+  logic signed [OUT_W-1:0] upper_prior_i;
+  logic signed [OUT_W-1:0] upper_prior_q;
+  logic signed [OUT_W-1:0] older_i;           // two rows back
+  logic signed [OUT_W-1:0] older_q;
+  logic signed [OUT_W-1:0] older_sq;
+  logic                    older_valid;
+  logic signed [OUT_W-1:0] lower_older_i;
+  logic signed [OUT_W-1:0] lower_older_q;
+  logic                    lower_older_valid;
 
   always_ff @(posedge clk_smp) begin
     row_i <= own_i;
@@ -54,6 +63,13 @@
     prior_sq <= row_sq;
     lower_prior_i <= nb_data[13:0];
     lower_prior_q <= nb_data[27:14];
+    upper_prior_i <= nb_data[41:28];
+    upper_prior_q <= nb_data[55:42];
+    older_i <= prior_i;
+    older_q <= prior_q;
+    older_sq <= prior_sq;
+    lower_older_i <= lower_prior_i;
+    lower_older_q <= lower_prior_q;
   end
 
   always_ff @(posedge clk_smp) begin
@@ -61,17 +77,23 @@
       row_valid <= 1'b0;
       prior_valid <= 1'b0;
       lower_prior_valid <= 1'b0;
+      older_valid <= 1'b0;
+      lower_older_valid <= 1'b0;
     end else begin
       row_valid <= own_valid;
       prior_valid <= row_valid;
       lower_prior_valid <= nb_valid;
+      older_valid <= prior_valid;
+      lower_older_valid <= lower_prior_valid;
     end
   end
 
   // TERM SELECTION
   // Lane 0 takes its lower neighbor (lane 7) from the previous row. Lane 7 takes
   // its own terms and lane 6 from the previous row, since its upper neighbor
-  // (lane 0) of row r is the next full-rate sample.
+  // (lane 0) of row r is the next full-rate sample. Each update uses two sets,
+  // the second one row older than the first, so that the estimators see every
+  // row and no tone stands still between the rows that a lane sees.
   logic                    is_lane0;
   logic                    is_lane7;
   logic signed [OUT_W-1:0] term_i;
@@ -82,6 +104,14 @@
   logic signed [OUT_W-1:0] lower_q;
   logic                    lower_valid;
   logic                    set_valid;
+  logic signed [OUT_W-1:0] older_term_i;
+  logic signed [OUT_W-1:0] older_term_q;
+  logic signed [OUT_W-1:0] older_term_sq;
+  logic                    older_term_valid;
+  logic signed [OUT_W-1:0] older_lower_i;
+  logic signed [OUT_W-1:0] older_lower_q;
+  logic                    older_lower_valid;
+  logic                    older_set_valid;
 
   assign is_lane0 = (lane_id == 3'd0);
   assign is_lane7 = (lane_id == 3'd7);
@@ -96,6 +126,16 @@
   assign lower_valid = (is_lane0 || is_lane7) ? lower_prior_valid : nb_valid;
   assign set_valid = term_valid && lower_valid && nb_valid;
 
+  assign older_term_i = is_lane7 ? older_i : prior_i;
+  assign older_term_q = is_lane7 ? older_q : prior_q;
+  assign older_term_sq = is_lane7 ? older_sq : prior_sq;
+  assign older_term_valid = is_lane7 ? older_valid : prior_valid;
+
+  assign older_lower_i = (is_lane0 || is_lane7) ? lower_older_i : lower_prior_i;
+  assign older_lower_q = (is_lane0 || is_lane7) ? lower_older_q : lower_prior_q;
+  assign older_lower_valid = (is_lane0 || is_lane7) ? lower_older_valid : lower_prior_valid;
+  assign older_set_valid = older_term_valid && older_lower_valid && lower_prior_valid;
+
   // ESTIMATOR CLOCK GATE
   // Lane 0 holds its skew coefficients as the timing reference of all lanes.
   logic [COEFS-1:0] hold;
@@ -122,6 +162,13 @@
   logic signed [OUT_W-1:0] cap_lower_q;
   logic signed [OUT_W-1:0] cap_upper_i;
   logic signed [OUT_W-1:0] cap_upper_q;
+  logic signed [OUT_W-1:0] cap_older_i;
+  logic signed [OUT_W-1:0] cap_older_q;
+  logic signed [OUT_W-1:0] cap_older_sq;
+  logic signed [OUT_W-1:0] cap_older_lower_i;
+  logic signed [OUT_W-1:0] cap_older_lower_q;
+  logic signed [OUT_W-1:0] cap_older_upper_i;
+  logic signed [OUT_W-1:0] cap_older_upper_q;
   logic                    cap_valid;
 
   always_ff @(posedge clk_est) begin
@@ -132,51 +179,74 @@
     cap_lower_q <= lower_q;
     cap_upper_i <= nb_data[41:28];
     cap_upper_q <= nb_data[55:42];
+    cap_older_i <= older_term_i;
+    cap_older_q <= older_term_q;
+    cap_older_sq <= older_term_sq;
+    cap_older_lower_i <= older_lower_i;
+    cap_older_lower_q <= older_lower_q;
+    cap_older_upper_i <= upper_prior_i;
+    cap_older_upper_q <= upper_prior_q;
   end
 
   always_ff @(posedge clk_est) begin
     if (rst_h)
       cap_valid <= 1'b0;
     else
-      cap_valid <= set_valid;
+      cap_valid <= set_valid && older_set_valid;
   end
 
   // STAGE 2 GRADIENTS
+  // Each gradient is the sum of the two sets' terms, one bit wider than a
+  // single set's.
   logic signed [27:0] power_i;
   logic signed [27:0] power_q;
   logic signed [27:0] power_sq;
   logic signed [27:0] product_iq;
-  logic signed [27:0] reference;
+  logic signed [27:0] older_power_i;
+  logic signed [27:0] older_power_q;
+  logic signed [27:0] older_power_sq;
+  logic signed [27:0] older_product_iq;
+  logic signed [28:0] reference;
   logic signed [OUT_W:0] slope_i;
   logic signed [OUT_W:0] slope_q;
+  logic signed [OUT_W:0] older_slope_i;
+  logic signed [OUT_W:0] older_slope_q;
 
   assign power_i = cap_i * cap_i;
   assign power_q = cap_q * cap_q;
   assign power_sq = cap_sq * cap_sq;
   assign product_iq = cap_i * cap_q;
-  assign reference = $signed({1'b0, pref});
+  assign older_power_i = cap_older_i * cap_older_i;
+  assign older_power_q = cap_older_q * cap_older_q;
+  assign older_power_sq = cap_older_sq * cap_older_sq;
+  assign older_product_iq = cap_older_i * cap_older_q;
+  assign reference = $signed({1'b0, pref, 1'b0});
   assign slope_i = {cap_upper_i[OUT_W-1], cap_upper_i} - {cap_lower_i[OUT_W-1], cap_lower_i};
   assign slope_q = {cap_upper_q[OUT_W-1], cap_upper_q} - {cap_lower_q[OUT_W-1], cap_lower_q};
-
-  logic signed [OUT_W-1:0] grad_off_i;
-  logic signed [OUT_W-1:0] grad_off_q;
-  logic signed [27:0]      grad_gain_i;
-  logic signed [27:0]      grad_gain_q;
-  logic signed [28:0]      grad_skew_i;
-  logic signed [28:0]      grad_skew_q;
-  logic signed [27:0]      grad_iq_gain;
-  logic signed [27:0]      grad_iq_phase;
+  assign older_slope_i = {cap_older_upper_i[OUT_W-1], cap_older_upper_i}
+                       - {cap_older_lower_i[OUT_W-1], cap_older_lower_i};
+  assign older_slope_q = {cap_older_upper_q[OUT_W-1], cap_older_upper_q}
+                       - {cap_older_lower_q[OUT_W-1], cap_older_lower_q};
+
+  logic signed [OUT_W:0]   grad_off_i;
+  logic signed [OUT_W:0]   grad_off_q;
+  logic signed [28:0]      grad_gain_i;
+  logic signed [28:0]      grad_gain_q;
+  logic signed [29:0]      grad_skew_i;
+  logic signed [29:0]      grad_skew_q;
+  logic signed [28:0]      grad_iq_gain;
+  logic signed [28:0]      grad_iq_phase;
   logic                    grad_valid;
 
   always_ff @(posedge clk_est) begin
-    grad_off_i <= cap_i;
-    grad_off_q <= cap_sq;
-    grad_gain_i <= reference - power_i;
-    grad_gain_q <= reference - power_sq;
-    grad_skew_i <= cap_i * slope_i;
-    grad_skew_q <= cap_q * slope_q;
-    grad_iq_gain <= power_i - power_q;
-    grad_iq_phase <= -product_iq;
+    grad_off_i <= cap_i + cap_older_i;
+    grad_off_q <= cap_sq + cap_older_sq;
+    grad_gain_i <= reference - power_i - older_power_i;
+    grad_gain_q <= reference - power_sq - older_power_sq;
+    grad_skew_i <= cap_i * slope_i + cap_older_i * older_slope_i;
+    grad_skew_q <= cap_q * slope_q + cap_older_q * older_slope_q;
+    grad_iq_gain <= power_i - power_q + older_power_i - older_power_q;
+    grad_iq_phase <= -(product_iq + older_product_iq);
   end
 
   always_ff @(posedge clk_est) begin
@@ -187,23 +257,29 @@
   end
 
   // STAGE 3 ACCUMULATE AND SATURATE
-  logic [COEFS-1:0][ACC_W-1:0] gradient;
-  logic [COEFS-1:0][ACC_W-1:0] step;
-  logic [COEFS-1:0][ACC_W:0]   sum;
-  logic [COEFS-1:0][ACC_W-1:0] bounded;
-  logic [COEFS-1:0][ACC_W-1:0] acc;
-
-  assign gradient[C_OFF_I] = {{2{grad_off_i[OUT_W-1]}}, grad_off_i, 16'h0000};
-  assign gradient[C_OFF_Q] = {{2{grad_off_q[OUT_W-1]}}, grad_off_q, 16'h0000};
-  assign gradient[C_GAIN_I] = {{4{grad_gain_i[27]}}, grad_gain_i};
-  assign gradient[C_GAIN_Q] = {{4{grad_gain_q[27]}}, grad_gain_q};
-  assign gradient[C_SKEW_I] = {{3{grad_skew_i[28]}}, grad_skew_i};
-  assign gradient[C_SKEW_Q] = {{3{grad_skew_q[28]}}, grad_skew_q};
-  assign gradient[C_IQ_GAIN] = {{4{grad_iq_gain[27]}}, grad_iq_gain};
-  assign gradient[C_IQ_PHASE] = {{4{grad_iq_phase[27]}}, grad_iq_phase};
+  // The step halves the two-set sum, so a coefficient moves by the mean of
+  // the two sets' gradients, as far as one set's moved it before.
+  localparam int GRAD_W = ACC_W + 1;
+
+  logic [COEFS-1:0][GRAD_W-1:0] gradient;
+  logic [COEFS-1:0][ACC_W-1:0]  half;
+  logic [COEFS-1:0][ACC_W-1:0]  step;
+  logic [COEFS-1:0][ACC_W:0]    sum;
+  logic [COEFS-1:0][ACC_W-1:0]  bounded;
+  logic [COEFS-1:0][ACC_W-1:0]  acc;
+
+  assign gradient[C_OFF_I] = {{2{grad_off_i[OUT_W]}}, grad_off_i, 16'h0000};
+  assign gradient[C_OFF_Q] = {{2{grad_off_q[OUT_W]}}, grad_off_q, 16'h0000};
+  assign gradient[C_GAIN_I] = {{4{grad_gain_i[28]}}, grad_gain_i};
+  assign gradient[C_GAIN_Q] = {{4{grad_gain_q[28]}}, grad_gain_q};
+  assign gradient[C_SKEW_I] = {{3{grad_skew_i[29]}}, grad_skew_i};
+  assign gradient[C_SKEW_Q] = {{3{grad_skew_q[29]}}, grad_skew_q};
+  assign gradient[C_IQ_GAIN] = {{4{grad_iq_gain[28]}}, grad_iq_gain};
+  assign gradient[C_IQ_PHASE] = {{4{grad_iq_phase[28]}}, grad_iq_phase};
 
   for (genvar j = 0; j < COEFS; j++) begin : g_acc
-    assign step[j] = $signed(gradient[j]) >>> mu[j];
+    assign half[j] = gradient[j][GRAD_W-1:1];
+    assign step[j] = $signed(half[j]) >>> mu[j];
     assign sum[j] = {acc[j][ACC_W-1], acc[j]} + {step[j][ACC_W-1], step[j]};
     assign bounded[j] = (sum[j][ACC_W] == sum[j][ACC_W-1]) ? sum[j][ACC_W-1:0]
                       : {sum[j][ACC_W], {(ACC_W - 1){!sum[j][ACC_W]}}};
@@ -229,8 +305,8 @@
   // the terms, so a coefficient may only move by an update when the rows that the
   // update used were valid at the lane input that many edges earlier.
   localparam int LOOP_OWN = 22;
-  localparam int LOOP_OLD = 23;   // lanes 0 and 7, terms of the previous row
-  localparam int LOOP_MAX = 24;   // oldest row behind any update
+  localparam int LOOP_OLD = 23;   // the older set, and lanes 0 and 7 in the newer one
+  localparam int LOOP_MAX = 24;   // oldest row behind any update, lanes 0 and 7
 
   for (genvar j = 0; j < COEFS; j++) begin : g_loop
     a_loop_bound: assert property (
--- a/rtl/top/cfg_bridge.sv
+++ b/rtl/top/cfg_bridge.sv
@@ -66,7 +66,14 @@
   // After rst_cfg_n the half waits until the clk_q half has looked idle for
   // IDLE_WAIT cycles, which outlasts any access that the clk_q half had
   // already started. A request not yet acknowledged when reset_done is seen
-  // low is withdrawn and issued again once reset_done is back.
+  // low is withdrawn and issued again once reset_done is back. The request
+  // level also drops in every other state while reset_done is seen low, on a
+  // clk_cfg edge. A level left by power-up or scan shift in a half that
+  // rst_cfg_n has not yet reset therefore never starts an access, provided
+  // that clk_cfg runs for at least 4 cycles while rst_n holds reset_done low,
+  // or that rst_cfg_n ends before reset_done rises (integration notes,
+  // Resets). Otherwise the level can stay up, and the clk_q half starts the
+  // access once it sees reset_done high.
   always_ff @(posedge clk_cfg) begin
     if (!rst_cfg_n) begin
       state <= WAIT;
@@ -112,6 +119,10 @@
           end
         end
       endcase
+
+      if (!done_seen) begin
+        req_level <= 1'b0;
+      end
     end
   end
 
--- a/rtl/top/clk_rst.sv
+++ b/rtl/top/clk_rst.sv
@@ -184,15 +184,18 @@
     end
   end
 
+  // rel_count clears one edge after releasing does, so every step that reads
+  // the count also takes releasing. A pulse of rst_n on the last edges of the
+  // release then restarts it instead of acting on the old count.
   always_ff @(posedge clk_smp) begin
-    rst_hq_src <= drain_end && (rel_count < REL_W'(HQ_FREE));
-    rst_smp_src <= drain_end && (rel_count < REL_W'(SMP_FREE));
+    rst_hq_src <= drain_end && (!releasing || rel_count < REL_W'(HQ_FREE));
+    rst_smp_src <= drain_end && (!releasing || rel_count < REL_W'(SMP_FREE));
   end
 
   always_ff @(posedge clk_smp) begin
     if (!rst_pin_q) begin
       reset_done <= 1'b0;
-    end else if (rel_count == REL_END) begin
+    end else if (releasing && rel_count == REL_END) begin
       reset_done <= 1'b1;
     end
   end
