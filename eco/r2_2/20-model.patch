diff -ruN a/model/dfe_model.sv b/model/dfe_model.sv
--- a/model/dfe_model.sv
+++ b/model/dfe_model.sv
@@ -95,15 +95,20 @@
     shortint p_i [LANES];
     shortint p_q [LANES];
     shortint p_sq [LANES];
+    bit      pp_valid;                         // the row before the previous one
+    longint  pp_edge;
+    shortint pp_i [LANES];
+    shortint pp_q [LANES];
+    shortint pp_sq [LANES];
 
     // ESTIMATORS
     int      est_acc [LANES][COEFS];
     bit      s1_valid [LANES];
     longint  s1_edge [LANES];
-    int      s1_term [LANES][7];               // y_i, y_q, q_s, upper i, lower i, upper q, lower q
+    int      s1_term [LANES][2][7];            // sets A and B: y_i, y_q, q_s, upper i, lower i, upper q, lower q
     bit      s2_valid [LANES];
     longint  s2_edge [LANES];
-    int      s2_grad [LANES][COEFS];
+    longint  s2_grad [LANES][COEFS];           // sum of the two sets' gradients
     int      loop_max;
     bit      loop_fail;
 
@@ -217,6 +222,8 @@
       p_valid = 0;
       o_edge = 0;
       p_edge = 0;
+      pp_valid = 0;
+      pp_edge = 0;
       for (int l = 0; l < LANES; l++) begin
         o_i[l] = 0;
         o_q[l] = 0;
@@ -224,11 +231,15 @@
         p_i[l] = 0;
         p_q[l] = 0;
         p_sq[l] = 0;
+        pp_i[l] = 0;
+        pp_q[l] = 0;
+        pp_sq[l] = 0;
         s1_valid[l] = 0;
         s2_valid[l] = 0;
         s1_edge[l] = 0;
         s2_edge[l] = 0;
-        for (int j = 0; j < 7; j++) s1_term[l][j] = 0;
+        for (int k = 0; k < 2; k++)
+          for (int j = 0; j < 7; j++) s1_term[l][k][j] = 0;
         for (int j = 0; j < COEFS; j++) begin
           est_acc[l][j] = {coef_reset(j), 16'h0000};
           s2_grad[l][j] = 0;
@@ -322,9 +333,14 @@
       if (h_edge(t)) est_edge(t);
 
       // OUT STAGE
+      pp_valid = p_valid;
+      pp_edge = p_edge;
       p_valid = o_valid;
       p_edge = o_edge;
       for (int l = 0; l < LANES; l++) begin
+        pp_i[l] = p_i[l];
+        pp_q[l] = p_q[l];
+        pp_sq[l] = p_sq[l];
         p_i[l] = o_i[l];
         p_q[l] = o_q[l];
         p_sq[l] = o_sq[l];
@@ -445,11 +461,11 @@
     endfunction
 
     // ESTIMATOR STAGES ON ONE CLK_H EDGE
+    // Each update takes two error sets. Set A is row r of the out stage (o) with the neighbor
+    // rows of the specification's table, and set B takes every term one row older (p for r-1,
+    // pp for r-2).
     function void est_edge(longint t);
       longint next;
-      longint yi;
-      longint yq;
-      longint qs;
       for (int l = 0; l < LANES; l++) begin
 
         // stage 3
@@ -457,7 +473,7 @@
           if (cw_active && cw_lane == l && cw_coef == j && t >= cw_first && t <= cw_last) begin
             est_acc[l][j] = {cw_value, 16'h0000};
           end else if (s2_valid[l] && !frozen(l, j)) begin
-            next = longint'(est_acc[l][j]) + (longint'(s2_grad[l][j]) >>> mu[l][j]);
+            next = longint'(est_acc[l][j]) + (s2_grad[l][j] >>> (mu[l][j] + 1));
             est_acc[l][j] = int'(saturate(next, 32));
             if (t - s2_edge[l] > loop_max) loop_max = int'(t - s2_edge[l]);
             if (t - s2_edge[l] > LOOP_BOUND) loop_fail = 1;
@@ -465,45 +481,58 @@
         end
 
         // stage 2
-        yi = s1_term[l][0];
-        yq = s1_term[l][1];
-        qs = s1_term[l][2];
         s2_valid[l] = s1_valid[l];
         s2_edge[l] = s1_edge[l];
-        s2_grad[l][C_OFF_I] = int'(yi * 65536);
-        s2_grad[l][C_OFF_Q] = int'(qs * 65536);
-        s2_grad[l][C_GAIN_I] = int'(longint'(pref[l]) - yi * yi);
-        s2_grad[l][C_GAIN_Q] = int'(longint'(pref[l]) - qs * qs);
-        s2_grad[l][C_SKEW_I] = int'(yi * (s1_term[l][3] - s1_term[l][4]));
-        s2_grad[l][C_SKEW_Q] = int'(yq * (s1_term[l][5] - s1_term[l][6]));
-        s2_grad[l][C_IQ_GAIN] = int'(yi * yi - yq * yq);
-        s2_grad[l][C_IQ_PHASE] = int'(-(yi * yq));
+        for (int j = 0; j < COEFS; j++) s2_grad[l][j] = gradient(l, 0, j) + gradient(l, 1, j);
 
-        // stage 1
+        // stage 1, set A then set B
         if (l == 0) begin
-          s1_set(l, o_i[0], o_q[0], o_sq[0], o_i[1], p_i[7], o_q[1], p_q[7]);
-          s1_valid[l] = o_valid && p_valid;
-          s1_edge[l] = p_edge;
+          s1_set(l, 0, o_i[0], o_q[0], o_sq[0], o_i[1], p_i[7], o_q[1], p_q[7]);
+          s1_set(l, 1, p_i[0], p_q[0], p_sq[0], p_i[1], pp_i[7], p_q[1], pp_q[7]);
+          s1_valid[l] = o_valid && p_valid && pp_valid;
+          s1_edge[l] = pp_edge;
         end else if (l == LANES - 1) begin
-          s1_set(l, p_i[7], p_q[7], p_sq[7], o_i[0], p_i[6], o_q[0], p_q[6]);
+          s1_set(l, 0, p_i[7], p_q[7], p_sq[7], o_i[0], p_i[6], o_q[0], p_q[6]);
+          s1_set(l, 1, pp_i[7], pp_q[7], pp_sq[7], p_i[0], pp_i[6], p_q[0], pp_q[6]);
+          s1_valid[l] = o_valid && p_valid && pp_valid;
+          s1_edge[l] = pp_edge;
+        end else begin
+          s1_set(l, 0, o_i[l], o_q[l], o_sq[l], o_i[l + 1], o_i[l - 1], o_q[l + 1], o_q[l - 1]);
+          s1_set(l, 1, p_i[l], p_q[l], p_sq[l], p_i[l + 1], p_i[l - 1], p_q[l + 1], p_q[l - 1]);
           s1_valid[l] = o_valid && p_valid;
           s1_edge[l] = p_edge;
-        end else begin
-          s1_set(l, o_i[l], o_q[l], o_sq[l], o_i[l + 1], o_i[l - 1], o_q[l + 1], o_q[l - 1]);
-          s1_valid[l] = o_valid;
-          s1_edge[l] = o_edge;
         end
       end
     endfunction
 
-    function void s1_set(int l, int yi, int yq, int qs, int ui, int li, int uq, int lq);
-      s1_term[l][0] = yi;
-      s1_term[l][1] = yq;
-      s1_term[l][2] = qs;
-      s1_term[l][3] = ui;
-      s1_term[l][4] = li;
-      s1_term[l][5] = uq;
-      s1_term[l][6] = lq;
+    // gradient of coefficient j from one error set of lane l
+    function longint gradient(int l, int set, int j);
+      longint yi;
+      longint yq;
+      longint qs;
+      yi = s1_term[l][set][0];
+      yq = s1_term[l][set][1];
+      qs = s1_term[l][set][2];
+      case (j)
+        C_OFF_I: return yi * 65536;
+        C_OFF_Q: return qs * 65536;
+        C_GAIN_I: return longint'(pref[l]) - yi * yi;
+        C_GAIN_Q: return longint'(pref[l]) - qs * qs;
+        C_SKEW_I: return yi * (s1_term[l][set][3] - s1_term[l][set][4]);
+        C_SKEW_Q: return yq * (s1_term[l][set][5] - s1_term[l][set][6]);
+        C_IQ_GAIN: return yi * yi - yq * yq;
+        default: return -(yi * yq);
+      endcase
+    endfunction
+
+    function void s1_set(int l, int set, int yi, int yq, int qs, int ui, int li, int uq, int lq);
+      s1_term[l][set][0] = yi;
+      s1_term[l][set][1] = yq;
+      s1_term[l][set][2] = qs;
+      s1_term[l][set][3] = ui;
+      s1_term[l][set][4] = li;
+      s1_term[l][set][5] = uq;
+      s1_term[l][set][6] = lq;
     endfunction
 
     // CORRELATION ENGINE ON ONE CLK_Q EDGE
@@ -760,8 +789,8 @@
           || cfg_waited != o.cfg_waited)) return 0;
       if (cw_active != o.cw_active || (cw_active && (cw_first != o.cw_first || cw_lane != o.cw_lane
           || cw_coef != o.cw_coef || cw_value != o.cw_value))) return 0;
-      if (scratch != o.scratch || corr_enable != o.corr_enable || o_valid != o.o_valid || p_valid != o.p_valid)
-        return 0;
+      if (scratch != o.scratch || corr_enable != o.corr_enable || o_valid != o.o_valid || p_valid != o.p_valid
+          || pp_valid != o.pp_valid) return 0;
       n = lane_count;
       for (int l = 0; l < n; l++) begin
         if (est_freeze[l] != o.est_freeze[l] || pref[l] != o.pref[l] || log_ctrl[l] != o.log_ctrl[l]) return 0;
@@ -775,11 +804,13 @@
             || (sat_clear[l] && sat_clear_mask[l] != o.sat_clear_mask[l])) return 0;
         if (s1_valid[l] != o.s1_valid[l] || s2_valid[l] != o.s2_valid[l]) return 0;
         if (o_i[l] != o.o_i[l] || o_q[l] != o.o_q[l] || p_i[l] != o.p_i[l] || p_q[l] != o.p_q[l]) return 0;
+        if (pp_i[l] != o.pp_i[l] || pp_q[l] != o.pp_q[l] || p_sq[l] != o.p_sq[l] || pp_sq[l] != o.pp_sq[l]) return 0;
         for (int j = 0; j < coef_count; j++) begin
           if (est_acc[l][j] != o.est_acc[l][j] || s2_grad[l][j] != o.s2_grad[l][j] || mu[l][j] != o.mu[l][j])
             return 0;
         end
-        for (int j = 0; j < 7; j++) if (s1_term[l][j] != o.s1_term[l][j]) return 0;
+        for (int k = 0; k < 2; k++)
+          for (int j = 0; j < 7; j++) if (s1_term[l][k][j] != o.s1_term[l][k][j]) return 0;
       end
       n = ring_size;
       for (int e = 0; e < n; e++) begin
