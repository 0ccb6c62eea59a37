--- a/designs/dfe_lane.json
+++ b/designs/dfe_lane.json
@@ -15,6 +15,7 @@
     "rtl/lane/lane_regs.sv",
     "rtl/lane/lms_est.sv",
     "rtl/lane/coef_log.sv",
+    "rtl/lane/sat_monitor.sv",
     "rtl/lane/dfe_lane.sv"
   ],
   "inc": [],
--- a/designs/panaca_dfe.json
+++ b/designs/panaca_dfe.json
@@ -19,6 +19,7 @@
     "rtl/lane/lane_regs.sv",
     "rtl/lane/lms_est.sv",
     "rtl/lane/coef_log.sv",
+    "rtl/lane/sat_monitor.sv",
     "rtl/lane/dfe_lane.sv",
     "rtl/top/clk_rst.sv",
     "rtl/top/adc_capture.sv",
--- a/rtl/lane/dfe_lane.sv
+++ b/rtl/lane/dfe_lane.sv
@@ -97,6 +97,9 @@
   logic signed [OUT_W-1:0]   s_i;
   logic signed [OUT_W-1:0]   s_q;
   logic [OUT_W-1:0]          dout_sq;
+  logic [1:0]                clip_c4;
+  logic [2:0]                clip_c12;
+  logic [CLAMPS-1:0]         dout_clip;
 
   dp_offset_gain u_offset_gain (
     .clk_smp (clk_smp),
@@ -106,7 +109,8 @@
     .off_q   (coef[C_OFF_Q]),
     .gain_i  (coef[C_GAIN_I]),
     .gain_q  (coef[C_GAIN_Q]),
-    .xo_data (xo_data)
+    .xo_data (xo_data),
+    .clip    (clip_c4)
   );
 
   dp_deriv u_deriv (
@@ -120,23 +124,27 @@
   dp_skew u_skew (
     .clk_smp (clk_smp),
     .xo_data (xo_data),
+    .clip_c4 (clip_c4),
     .deriv_i (deriv_i),
     .deriv_q (deriv_q),
     .skew_i  (coef[C_SKEW_I]),
     .skew_q  (coef[C_SKEW_Q]),
     .s_i     (s_i),
-    .s_q     (s_q)
+    .s_q     (s_q),
+    .clip    (clip_c12)
   );
 
   dp_iq u_iq (
     .clk_smp  (clk_smp),
     .s_i      (s_i),
     .s_q      (s_q),
+    .clip     (clip_c12),
     .iq_gain  (coef[C_IQ_GAIN]),
     .iq_phase (coef[C_IQ_PHASE]),
     .dout_i   (dout_i),
     .dout_q   (dout_q),
-    .dout_sq  (dout_sq)
+    .dout_sq  (dout_sq),
+    .dout_clip (dout_clip)
   );
 
   // REGISTERS
@@ -156,6 +164,10 @@
   logic [31:0]           log_read_hold;
   logic [7:0]            log_pointer;
   logic                  log_wrapped;
+  logic                  sat_count_write;
+  logic                  sat_flags_write;
+  logic [31:0]           sat_count;
+  logic [CLAMPS-1:0]     sat_flags;
 
   lane_regs u_regs (
     .clk_q          (clk_q),
@@ -183,7 +195,26 @@
     .log_read_data  (log_read_data),
     .log_read_hold  (log_read_hold),
     .log_pointer    (log_pointer),
-    .log_wrapped    (log_wrapped)
+    .log_wrapped    (log_wrapped),
+    .sat_count_write (sat_count_write),
+    .sat_flags_write (sat_flags_write),
+    .sat_count      (sat_count),
+    .sat_flags      (sat_flags)
+  );
+
+  // SATURATION MONITOR
+  sat_monitor u_monitor (
+    .clk_smp     (clk_smp),
+    .clk_q       (clk_q),
+    .rst_smp     (rst_smp_leaf),
+    .rst_q       (rst_q_leaf),
+    .row_valid   (dout_valid),
+    .row_clip    (dout_clip),
+    .count_write (sat_count_write),
+    .flags_write (sat_flags_write),
+    .write_data  (reg_wdata),
+    .sat_count   (sat_count),
+    .sat_flags   (sat_flags)
   );
 
   // ESTIMATORS
--- a/rtl/lane/dp_iq.sv
+++ b/rtl/lane/dp_iq.sv
@@ -5,11 +5,13 @@
   input  logic                    clk_smp,
   input  logic signed [OUT_W-1:0] s_i,          // C12
   input  logic signed [OUT_W-1:0] s_q,
+  input  logic [2:0]              clip,         // C12, {skew, gain, offset}
   input  logic [COEF_W-1:0]       iq_gain,
   input  logic [COEF_W-1:0]       iq_phase,
   output logic [OUT_W-1:0]        dout_i,       // C15
   output logic [OUT_W-1:0]        dout_q,
-  output logic [OUT_W-1:0]        dout_sq       // s_q of the same row, for the estimators
+  output logic [OUT_W-1:0]        dout_sq,      // s_q of the same row, for the estimators
+  output logic [3:0]              dout_clip     // C15, {iq, skew, gain, offset}
 );
 
   // C13 PARTIAL PRODUCTS
@@ -46,6 +48,16 @@
     q_c14 <= q_c13;
   end
 
+  // CLIP BITS
+  logic [2:0] clip_c13;
+  logic [2:0] clip_c14;
+
+  always_ff @(posedge clk_smp) begin
+    clip_c13 <= clip;
+    clip_c14 <= clip_c13;
+    dout_clip <= {scaled[16:13] != {4{scaled[16]}}, clip_c14};
+  end
+
   // C15 SATURATE
   always_ff @(posedge clk_smp) begin
     if (scaled[16:13] != {4{scaled[16]}})
--- a/rtl/lane/dp_offset_gain.sv
+++ b/rtl/lane/dp_offset_gain.sv
@@ -9,7 +9,8 @@
   input  logic [COEF_W-1:0]       off_q,
   input  logic [COEF_W-1:0]       gain_i,
   input  logic [COEF_W-1:0]       gain_q,
-  output logic [2*SMP_W-1:0]      xo_data     // C4, {b_q, b_i}
+  output logic [2*SMP_W-1:0]      xo_data,    // C4, {b_q, b_i}
+  output logic [1:0]              clip        // C4, {gain, offset} of this row
 );
 
   logic signed [SMP_W-1:0] sample [2];
@@ -23,6 +24,9 @@
   assign gain[0] = gain_i;
   assign gain[1] = gain_q;
 
+  logic [1:0] offset_over;
+  logic [1:0] gain_over;
+
   for (genvar c = 0; c < 2; c++) begin : g_conv
 
     // C1 OFFSET
@@ -30,6 +34,7 @@
     logic signed [11:0] level;
 
     assign centered = $signed({sample[c][11], sample[c]}) - $signed({offset[c][15], offset[c][15:4]});
+    assign offset_over[c] = centered[12] != centered[11];
 
     always_ff @(posedge clk_smp) begin
       if (centered[12] != centered[11])
@@ -56,6 +61,8 @@
     end
 
     // C4 SATURATE
+    assign gain_over[c] = scaled[13:11] != {3{scaled[13]}};
+
     always_ff @(posedge clk_smp) begin
       if (scaled[13:11] != {3{scaled[13]}})
         xo_data[12*c +: 12] <= {scaled[13], {11{!scaled[13]}}};
@@ -65,4 +72,16 @@
 
   end
 
+  // CLIP BITS
+  logic offset_c1;
+  logic offset_c2;
+  logic offset_c3;
+
+  always_ff @(posedge clk_smp) begin
+    offset_c1 <= |offset_over;
+    offset_c2 <= offset_c1;
+    offset_c3 <= offset_c2;
+    clip <= {|gain_over, offset_c3};
+  end
+
 endmodule
--- a/rtl/lane/dp_skew.sv
+++ b/rtl/lane/dp_skew.sv
@@ -5,12 +5,14 @@
 (
   input  logic                      clk_smp,
   input  logic [2*SMP_W-1:0]        xo_data,    // C4, {b_q, b_i}
+  input  logic [1:0]                clip_c4,    // C4, {gain, offset}
   input  logic signed [DERIV_W-1:0] deriv_i,    // C9
   input  logic signed [DERIV_W-1:0] deriv_q,
   input  logic [COEF_W-1:0]         skew_i,
   input  logic [COEF_W-1:0]         skew_q,
   output logic signed [OUT_W-1:0]   s_i,        // C12
-  output logic signed [OUT_W-1:0]   s_q
+  output logic signed [OUT_W-1:0]   s_q,
+  output logic [2:0]                clip        // C12, {skew, gain, offset}
 );
 
   localparam int PRODUCT_W = DERIV_W + COEF_W;
@@ -22,6 +24,7 @@
   // SAMPLE DELAY
   // Holds the gained sample from C4 to C11 to meet its own derivative.
   logic [2*SMP_W-1:0] delayed [5:11];
+  logic [1:0]         delayed_clip [5:11];
 
   always_ff @(posedge clk_smp) begin
     delayed[5] <= xo_data;
@@ -30,6 +33,13 @@
     end
   end
 
+  always_ff @(posedge clk_smp) begin
+    delayed_clip[5] <= clip_c4;
+    for (int k = 6; k <= 11; k++) begin
+      delayed_clip[k] <= delayed_clip[k-1];
+    end
+  end
+
   logic signed [DERIV_W-1:0] deriv [2];
   logic [COEF_W-1:0]         skew [2];
 
@@ -38,6 +48,8 @@
   assign skew[0] = skew_i;
   assign skew[1] = skew_q;
 
+  logic [1:0] skew_over;
+
   for (genvar c = 0; c < 2; c++) begin : g_conv
 
     // C10 PARTIAL PRODUCTS
@@ -63,6 +75,7 @@
 
     assign sample = delayed[11][12*c +: 12];
     assign corrected = DIFF_W'($signed({sample, 2'b00})) - DIFF_W'(correction);
+    assign skew_over[c] = corrected[DIFF_W-1:OUT_W-1] != {(DIFF_W - OUT_W + 1){corrected[DIFF_W-1]}};
 
     always_ff @(posedge clk_smp) begin
       if (corrected[DIFF_W-1:OUT_W-1] != {(DIFF_W - OUT_W + 1){corrected[DIFF_W-1]}})
@@ -78,4 +91,9 @@
     end
   end
 
+  // CLIP BITS
+  always_ff @(posedge clk_smp) begin
+    clip <= {|skew_over, delayed_clip[11]};
+  end
+
 endmodule
--- a/rtl/lane/lane_pkg.sv
+++ b/rtl/lane/lane_pkg.sv
@@ -49,9 +49,21 @@
   localparam logic [9:0] REG_PREF       = 10'h004;
   localparam logic [9:0] REG_LOG_CTRL   = 10'h005;
   localparam logic [9:0] REG_LOG_STATUS = 10'h006;
+  localparam logic [9:0] REG_SAT_COUNT  = 10'h007;
+  localparam logic [9:0] REG_SAT_FLAGS  = 10'h008;
   localparam logic [9:0] REG_COEF       = 10'h010;   // eight registers
   localparam logic [9:0] REG_LOG_WINDOW = 10'h200;   // 512 registers
 
+  // LANE_INFO REVISION
+  localparam logic [3:0] REVISION = 4'd1;
+
+  // CLAMPS OF THE SATURATION MONITOR
+  localparam int CLAMPS = 4;
+  localparam int CLAMP_OFFSET = 0;
+  localparam int CLAMP_GAIN = 1;
+  localparam int CLAMP_SKEW = 2;
+  localparam int CLAMP_IQ = 3;
+
   // REGISTER RESET VALUES
   localparam logic [7:0]  EST_FREEZE_RESET = 8'hFF;
   localparam logic [4:0]  MU_RESET         = 5'd16;
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -34,7 +34,13 @@
   input  logic [31:0]                  log_read_data,
   input  logic [31:0]                  log_read_hold,
   input  logic [7:0]                   log_pointer,
-  input  logic                         log_wrapped
+  input  logic                         log_wrapped,
+
+  // SATURATION MONITOR
+  output logic                         sat_count_write,
+  output logic                         sat_flags_write,
+  input  logic [31:0]                  sat_count,
+  input  logic [CLAMPS-1:0]            sat_flags
 );
 
   // ADDRESS DECODE
@@ -45,6 +51,8 @@
   logic is_log_ctrl;
   logic is_coef;
   logic is_window;
+  logic is_sat_count;
+  logic is_sat_flags;
   logic write;
 
   assign is_freeze = reg_addr == REG_EST_FREEZE;
@@ -54,12 +62,16 @@
   assign is_log_ctrl = reg_addr == REG_LOG_CTRL;
   assign is_coef = reg_addr[9:3] == REG_COEF[9:3];
   assign is_window = reg_addr[9] == REG_LOG_WINDOW[9];
+  assign is_sat_count = reg_addr == REG_SAT_COUNT;
+  assign is_sat_flags = reg_addr == REG_SAT_FLAGS;
   assign write = reg_sel && reg_wr;
 
   // The estimator clock must run for a pending freeze or coefficient write.
   assign est_access = write && (is_freeze || is_coef);
   assign log_ctrl_wr = write && is_log_ctrl;
   assign log_read_start = reg_sel && !reg_wr && is_window && !reg_addr[0];
+  assign sat_count_write = write && is_sat_count;
+  assign sat_flags_write = write && is_sat_flags;
 
   // CONFIGURATION REGISTERS
   always_ff @(posedge clk_q) begin
@@ -120,13 +132,15 @@
       read_value = {{16{coef[reg_addr[2:0]][15]}}, coef[reg_addr[2:0]]};
     else begin
       case (reg_addr)
-        REG_LANE_INFO:  read_value = {20'h00000, 4'(DERIV_TAPS), 5'b00000, lane_id};
+        REG_LANE_INFO:  read_value = {16'h0000, REVISION, 4'(DERIV_TAPS), 5'b00000, lane_id};
         REG_EST_FREEZE: read_value = {24'h000000, est_freeze};
         REG_MU_A:       read_value = mu_a;
         REG_MU_B:       read_value = mu_b;
         REG_PREF:       read_value = {5'b00000, pref};
         REG_LOG_CTRL:   read_value = {16'h0000, log_decim, 7'b0000000, log_freeze};
         REG_LOG_STATUS: read_value = {23'h000000, log_wrapped, log_pointer};
+        REG_SAT_COUNT:  read_value = sat_count;
+        REG_SAT_FLAGS:  read_value = {28'h0000000, sat_flags};
         default:        read_value = '0;
       endcase
     end
--- a/rtl/lane/sat_monitor.sv
+++ b/rtl/lane/sat_monitor.sv
@@ -0,0 +1,94 @@
+// Saturation monitor: count of clipped output rows and sticky flags per clamp.
+module sat_monitor
+  import lane_pkg::*;
+(
+  input  logic                 clk_smp,
+  input  logic                 clk_q,
+  input  logic                 rst_smp,
+  input  logic                 rst_q,
+
+  // ROW AT C15
+  input  logic                 row_valid,
+  input  logic [CLAMPS-1:0]    row_clip,
+
+  // REGISTER WRITES
+  input  logic                 count_write,
+  input  logic                 flags_write,
+  input  logic [31:0]          write_data,
+
+  // STATE
+  output logic [31:0]          sat_count,
+  output logic [CLAMPS-1:0]    sat_flags
+);
+
+  // WRITE STROBES ON CLK_Q
+  // Registered like the coefficient writes, so that the register bus pins
+  // only ever reach clk_q flops.
+  logic        count_strobe;
+  logic        flags_strobe;
+  logic [31:0] strobe_data;
+
+  always_ff @(posedge clk_q) begin
+    if (rst_q) begin
+      count_strobe <= 1'b0;
+      flags_strobe <= 1'b0;
+    end else begin
+      count_strobe <= count_write;
+      flags_strobe <= flags_write;
+    end
+  end
+
+  always_ff @(posedge clk_q) begin
+    strobe_data <= write_data;
+  end
+
+  // EDGE DETECT ON CLK_SMP
+  // A strobe lasts one clk_q cycle, four clk_smp cycles. Each write acts on
+  // the first clk_smp edge after its clk_q edge and on no other.
+  logic count_seen;
+  logic flags_seen;
+  logic count_load;
+  logic flags_clear;
+
+  always_ff @(posedge clk_smp) begin
+    if (rst_smp) begin
+      count_seen <= 1'b0;
+      flags_seen <= 1'b0;
+    end else begin
+      count_seen <= count_strobe;
+      flags_seen <= flags_strobe;
+    end
+  end
+
+  assign count_load = count_strobe && !count_seen;
+  assign flags_clear = flags_strobe && !flags_seen;
+
+  // SAT_COUNT
+  // A load wins over a clipped row on the same edge.
+  logic counted;
+
+  assign counted = row_valid && (|row_clip);
+
+  always_ff @(posedge clk_smp) begin
+    if (rst_smp)
+      sat_count <= '0;
+    else if (count_load)
+      sat_count <= strobe_data;
+    else if (counted && !(&sat_count))
+      sat_count <= sat_count + 32'd1;
+  end
+
+  // SAT_FLAGS
+  // A clip sets its flag even on the edge that clears it.
+  logic [CLAMPS-1:0] cleared;
+
+  assign cleared = flags_clear ? strobe_data[CLAMPS-1:0] : '0;
+
+  always_ff @(posedge clk_smp) begin
+    if (rst_smp)
+      sat_flags <= '0;
+    else
+      sat_flags <= (sat_flags & ~cleared) | (row_valid ? row_clip : '0);
+  end
+
+endmodule
