diff -ruN a/model/dfe_model.sv b/model/dfe_model.sv
--- a/model/dfe_model.sv
+++ b/model/dfe_model.sv
@@ -6,7 +6,7 @@
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
   localparam int     DRAIN = 64;                       // clk_smp cycles from reset_done falling to the hold
   localparam int     LOOP_BOUND = 24;
-  localparam int     REVISION = 1;
+  localparam int     REVISION = 2;
 
   // clip bits of one row, as SAT_FLAGS numbers them
   localparam int     CLIP_OFFSET = 0;
@@ -120,6 +120,10 @@
     bit [31:0] sat_load_value [LANES];
     bit        sat_clear [LANES];
     bit [3:0]  sat_clear_mask [LANES];
+    bit [3:0]  sat_mask [LANES];
+    bit [3:0]  sat_mask_before [LANES];
+    bit        sat_mask_load [LANES];
+    bit [3:0]  sat_mask_value [LANES];
     longint    sat_edge [LANES];
     bit        cw_active;
     int        cw_lane;
@@ -239,6 +243,9 @@
         sat_flags_before[l] = 0;
         sat_load[l] = 0;
         sat_clear[l] = 0;
+        sat_mask[l] = 4'hf;
+        sat_mask_before[l] = 4'hf;
+        sat_mask_load[l] = 0;
         sat_edge[l] = 0;
       end
       cw_active = 0;
@@ -414,21 +421,25 @@
 
     // SATURATION MONITOR
     // The row that out_stage takes on edge t is counted on t when the lane's own window rule
-    // marks it valid. A load or clear written at clk_q edge E acts on E+1, where the load wins
-    // over the row and the row wins over the clear for its own bits.
+    // marks it valid and it clipped at a clamp that SAT_MASK, as held before t, lets count. A
+    // load, clear or mask write at clk_q edge E acts on E+1, where the load wins over the row,
+    // the row wins over the clear for its own bits and the row is judged with the old mask.
     function void monitor_edge(longint t, bit valid, int slot);
       bit [3:0] bits;
       for (int l = 0; l < LANES; l++) begin
         sat_count_before[l] = sat_count[l];
         sat_flags_before[l] = sat_flags[l];
+        sat_mask_before[l] = sat_mask[l];
         bits = valid ? clip[slot][l] : 4'h0;
         if (sat_clear[l] && sat_edge[l] == t) sat_flags[l] &= ~sat_clear_mask[l];
         sat_flags[l] |= bits;
         if (sat_load[l] && sat_edge[l] == t) sat_count[l] = sat_load_value[l];
-        else if (bits != 0 && sat_count[l] != 32'hffff_ffff) sat_count[l]++;
+        else if ((bits & sat_mask[l]) != 0 && sat_count[l] != 32'hffff_ffff) sat_count[l]++;
+        if (sat_mask_load[l] && sat_edge[l] == t) sat_mask[l] = sat_mask_value[l];
         if (sat_edge[l] <= t) begin
           sat_load[l] = 0;
           sat_clear[l] = 0;
+          sat_mask_load[l] = 0;
         end
       end
     endfunction
@@ -726,6 +737,14 @@
             sat_edge[l] = c + 1;
           end
         end
+        10'h009: begin
+          cfg_rdata = {28'd0, sat_mask_before[l]};
+          if (cfg_wr) begin
+            sat_mask_load[l] = 1;
+            sat_mask_value[l] = value[3:0];
+            sat_edge[l] = c + 1;
+          end
+        end
         default: cfg_rdata = 0;
       endcase
     endfunction
@@ -746,9 +765,12 @@
       n = lane_count;
       for (int l = 0; l < n; l++) begin
         if (est_freeze[l] != o.est_freeze[l] || pref[l] != o.pref[l] || log_ctrl[l] != o.log_ctrl[l]) return 0;
-        if (sat_count[l] != o.sat_count[l] || sat_flags[l] != o.sat_flags[l]) return 0;
-        if (sat_load[l] != o.sat_load[l] || sat_clear[l] != o.sat_clear[l]) return 0;
-        if ((sat_load[l] || sat_clear[l]) && sat_edge[l] != o.sat_edge[l]) return 0;
+        if (sat_count[l] != o.sat_count[l] || sat_flags[l] != o.sat_flags[l] || sat_mask[l] != o.sat_mask[l])
+          return 0;
+        if (sat_load[l] != o.sat_load[l] || sat_clear[l] != o.sat_clear[l] || sat_mask_load[l] != o.sat_mask_load[l])
+          return 0;
+        if ((sat_load[l] || sat_clear[l] || sat_mask_load[l]) && sat_edge[l] != o.sat_edge[l]) return 0;
+        if (sat_mask_load[l] && sat_mask_value[l] != o.sat_mask_value[l]) return 0;
         if ((sat_load[l] && sat_load_value[l] != o.sat_load_value[l])
             || (sat_clear[l] && sat_clear_mask[l] != o.sat_clear_mask[l])) return 0;
         if (s1_valid[l] != o.s1_valid[l] || s2_valid[l] != o.s2_valid[l]) return 0;
