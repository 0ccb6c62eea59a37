diff -ruN a/model/dfe_model.sv b/model/dfe_model.sv
--- a/model/dfe_model.sv
+++ b/model/dfe_model.sv
@@ -6,6 +6,13 @@
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
   localparam int     DRAIN = 64;                       // clk_smp cycles from reset_done falling to the hold
   localparam int     LOOP_BOUND = 24;
+  localparam int     REVISION = 1;
+
+  // clip bits of one row, as SAT_FLAGS numbers them
+  localparam int     CLIP_OFFSET = 0;
+  localparam int     CLIP_GAIN = 1;
+  localparam int     CLIP_SKEW = 2;
+  localparam int     CLIP_IQ = 3;
 
   typedef enum int {ACCESS_NONE, ACCESS_PENDING, ACCESS_DONE} access_state_t;
 
@@ -40,6 +47,10 @@
     return value;
   endfunction
 
+  function automatic bit clips(longint value, int bits);
+    return value != saturate(value, bits);
+  endfunction
+
   function automatic int ring(longint e);
     return int'(((e % RING) + RING) % RING);
   endfunction
@@ -71,6 +82,7 @@
     shortint b_i [RING][LANES];
     shortint b_q [RING][LANES];
     shortint coef_hist [RING][LANES][COEFS];   // coefficient register after each edge
+    bit [3:0] clip [RING][LANES];
 
     // OUT STAGE AND PREVIOUS ROW
     bit      o_valid;
@@ -100,6 +112,15 @@
     bit [4:0]  mu [LANES][COEFS];
     bit [26:0] pref [LANES];
     bit [15:0] log_ctrl [LANES];
+    bit [31:0] sat_count [LANES];
+    bit [3:0]  sat_flags [LANES];
+    bit [31:0] sat_count_before [LANES];       // as held before the current edge
+    bit [3:0]  sat_flags_before [LANES];
+    bit        sat_load [LANES];               // acts on sat_edge
+    bit [31:0] sat_load_value [LANES];
+    bit        sat_clear [LANES];
+    bit [3:0]  sat_clear_mask [LANES];
+    longint    sat_edge [LANES];
     bit        cw_active;
     int        cw_lane;
     int        cw_coef;
@@ -184,6 +205,7 @@
           x_q[e][l] = 0;
           b_i[e][l] = 0;
           b_q[e][l] = 0;
+          clip[e][l] = 0;
           for (int j = 0; j < COEFS; j++) coef_hist[e][l][j] = coef_reset(j);
         end
       end
@@ -211,6 +233,13 @@
         est_freeze[l] = 8'hff;
         pref[l] = 27'h0400000;
         log_ctrl[l] = 16'h0001;
+        sat_count[l] = 0;
+        sat_flags[l] = 0;
+        sat_count_before[l] = 0;
+        sat_flags_before[l] = 0;
+        sat_load[l] = 0;
+        sat_clear[l] = 0;
+        sat_edge[l] = 0;
       end
       cw_active = 0;
       corr_enable = 0;
@@ -294,6 +323,7 @@
         p_sq[l] = o_sq[l];
       end
       out_row(t - 17);
+      monitor_edge(t, o_valid, ring(t - 17));
       o_valid &= done_high(t);
 
       // CAPTURE
@@ -315,14 +345,24 @@
       int off_slot;
       int gain_slot;
       longint a;
+      longint b;
       slot = ring(e);
       off_slot = ring(e + 1);
       gain_slot = ring(e + 2);
       for (int l = 0; l < LANES; l++) begin
-        a = saturate(longint'(x_i[slot][l]) - (longint'(coef_hist[off_slot][l][C_OFF_I]) >>> 4), 12);
-        b_i[slot][l] = shortint'(saturate((a * coef_hist[gain_slot][l][C_GAIN_I] + 8192) >>> 14, 12));
-        a = saturate(longint'(x_q[slot][l]) - (longint'(coef_hist[off_slot][l][C_OFF_Q]) >>> 4), 12);
-        b_q[slot][l] = shortint'(saturate((a * coef_hist[gain_slot][l][C_GAIN_Q] + 8192) >>> 14, 12));
+        clip[slot][l] = 0;
+        a = longint'(x_i[slot][l]) - (longint'(coef_hist[off_slot][l][C_OFF_I]) >>> 4);
+        clip[slot][l][CLIP_OFFSET] |= clips(a, 12);
+        a = saturate(a, 12);
+        b = (a * coef_hist[gain_slot][l][C_GAIN_I] + 8192) >>> 14;
+        clip[slot][l][CLIP_GAIN] |= clips(b, 12);
+        b_i[slot][l] = shortint'(saturate(b, 12));
+        a = longint'(x_q[slot][l]) - (longint'(coef_hist[off_slot][l][C_OFF_Q]) >>> 4);
+        clip[slot][l][CLIP_OFFSET] |= clips(a, 12);
+        a = saturate(a, 12);
+        b = (a * coef_hist[gain_slot][l][C_GAIN_Q] + 8192) >>> 14;
+        clip[slot][l][CLIP_GAIN] |= clips(b, 12);
+        b_q[slot][l] = shortint'(saturate(b, 12));
       end
     endfunction
 
@@ -352,21 +392,47 @@
         d = 0;
         for (int j = 1; j <= DERIV_HALF; j++)
           d += deriv_weight(j) * (full_rate(e, l + j, 0) - full_rate(e, l - j, 0));
-        s_i_val = saturate(4 * longint'(b_i[ring(e)][l])
-                           - ((d * coef_hist[skew_slot][l][C_SKEW_I] + (64'sd1 <<< (k - 3))) >>> (k - 2)), 14);
+        s_i_val = 4 * longint'(b_i[ring(e)][l])
+                  - ((d * coef_hist[skew_slot][l][C_SKEW_I] + (64'sd1 <<< (k - 3))) >>> (k - 2));
+        clip[ring(e)][l][CLIP_SKEW] |= clips(s_i_val, 14);
+        s_i_val = saturate(s_i_val, 14);
         d = 0;
         for (int j = 1; j <= DERIV_HALF; j++)
           d += deriv_weight(j) * (full_rate(e, l + j, 1) - full_rate(e, l - j, 1));
-        s_q_val = saturate(4 * longint'(b_q[ring(e)][l])
-                           - ((d * coef_hist[skew_slot][l][C_SKEW_Q] + (64'sd1 <<< (k - 3))) >>> (k - 2)), 14);
+        s_q_val = 4 * longint'(b_q[ring(e)][l])
+                  - ((d * coef_hist[skew_slot][l][C_SKEW_Q] + (64'sd1 <<< (k - 3))) >>> (k - 2));
+        clip[ring(e)][l][CLIP_SKEW] |= clips(s_q_val, 14);
+        s_q_val = saturate(s_q_val, 14);
         sum = longint'(coef_hist[iq_slot][l][C_IQ_GAIN]) * s_q_val
             + longint'(coef_hist[iq_slot][l][C_IQ_PHASE]) * s_i_val + 8192;
         o_i[l] = shortint'(s_i_val);
+        clip[ring(e)][l][CLIP_IQ] = clips(sum >>> 14, 14);
         o_q[l] = shortint'(saturate(sum >>> 14, 14));
         o_sq[l] = shortint'(s_q_val);
       end
     endfunction
 
+    // SATURATION MONITOR
+    // The row that out_stage takes on edge t is counted on t when the lane's own window rule
+    // marks it valid. A load or clear written at clk_q edge E acts on E+1, where the load wins
+    // over the row and the row wins over the clear for its own bits.
+    function void monitor_edge(longint t, bit valid, int slot);
+      bit [3:0] bits;
+      for (int l = 0; l < LANES; l++) begin
+        sat_count_before[l] = sat_count[l];
+        sat_flags_before[l] = sat_flags[l];
+        bits = valid ? clip[slot][l] : 4'h0;
+        if (sat_clear[l] && sat_edge[l] == t) sat_flags[l] &= ~sat_clear_mask[l];
+        sat_flags[l] |= bits;
+        if (sat_load[l] && sat_edge[l] == t) sat_count[l] = sat_load_value[l];
+        else if (bits != 0 && sat_count[l] != 32'hffff_ffff) sat_count[l]++;
+        if (sat_edge[l] <= t) begin
+          sat_load[l] = 0;
+          sat_clear[l] = 0;
+        end
+      end
+    endfunction
+
     // ESTIMATOR STAGES ON ONE CLK_H EDGE
     function void est_edge(longint t);
       longint next;
@@ -624,7 +690,7 @@
         return;
       end
       case (offset)
-        10'h000: cfg_rdata = {20'd0, 4'(DERIV_TAPS), 5'd0, 3'(l)};
+        10'h000: cfg_rdata = {16'd0, 4'(REVISION), 4'(DERIV_TAPS), 5'd0, 3'(l)};
         10'h001: begin
           if (cfg_wr) est_freeze[l] = value[7:0];
           cfg_rdata = est_freeze[l];
@@ -644,6 +710,22 @@
           cfg_rdata = log_ctrl[l];
         end
         10'h006: cfg_rknown = 0;
+        10'h007: begin
+          cfg_rdata = sat_count_before[l];
+          if (cfg_wr) begin
+            sat_load[l] = 1;
+            sat_load_value[l] = value;
+            sat_edge[l] = c + 1;
+          end
+        end
+        10'h008: begin
+          cfg_rdata = {28'd0, sat_flags_before[l]};
+          if (cfg_wr) begin
+            sat_clear[l] = 1;
+            sat_clear_mask[l] = value[3:0];
+            sat_edge[l] = c + 1;
+          end
+        end
         default: cfg_rdata = 0;
       endcase
     endfunction
@@ -664,6 +746,11 @@
       n = lane_count;
       for (int l = 0; l < n; l++) begin
         if (est_freeze[l] != o.est_freeze[l] || pref[l] != o.pref[l] || log_ctrl[l] != o.log_ctrl[l]) return 0;
+        if (sat_count[l] != o.sat_count[l] || sat_flags[l] != o.sat_flags[l]) return 0;
+        if (sat_load[l] != o.sat_load[l] || sat_clear[l] != o.sat_clear[l]) return 0;
+        if ((sat_load[l] || sat_clear[l]) && sat_edge[l] != o.sat_edge[l]) return 0;
+        if ((sat_load[l] && sat_load_value[l] != o.sat_load_value[l])
+            || (sat_clear[l] && sat_clear_mask[l] != o.sat_clear_mask[l])) return 0;
         if (s1_valid[l] != o.s1_valid[l] || s2_valid[l] != o.s2_valid[l]) return 0;
         if (o_i[l] != o.o_i[l] || o_q[l] != o.o_q[l] || p_i[l] != o.p_i[l] || p_q[l] != o.p_q[l]) return 0;
         for (int j = 0; j < coef_count; j++) begin
