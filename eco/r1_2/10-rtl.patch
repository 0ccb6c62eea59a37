--- a/rtl/lane/dfe_lane.sv
+++ b/rtl/lane/dfe_lane.sv
@@ -168,6 +168,7 @@
   logic                  sat_flags_write;
   logic [31:0]           sat_count;
   logic [CLAMPS-1:0]     sat_flags;
+  logic [CLAMPS-1:0]     sat_mask;
 
   lane_regs u_regs (
     .clk_q          (clk_q),
@@ -199,7 +200,8 @@
     .sat_count_write (sat_count_write),
     .sat_flags_write (sat_flags_write),
     .sat_count      (sat_count),
-    .sat_flags      (sat_flags)
+    .sat_flags      (sat_flags),
+    .sat_mask       (sat_mask)
   );
 
   // SATURATION MONITOR
@@ -212,9 +214,11 @@
     .row_clip    (dout_clip),
     .count_write (sat_count_write),
     .flags_write (sat_flags_write),
+    .mask_select (coef_wr_index[0]),
     .write_data  (reg_wdata),
     .sat_count   (sat_count),
-    .sat_flags   (sat_flags)
+    .sat_flags   (sat_flags),
+    .sat_mask    (sat_mask)
   );
 
   // ESTIMATORS
--- a/rtl/lane/lane_pkg.sv
+++ b/rtl/lane/lane_pkg.sv
@@ -51,11 +51,12 @@
   localparam logic [9:0] REG_LOG_STATUS = 10'h006;
   localparam logic [9:0] REG_SAT_COUNT  = 10'h007;
   localparam logic [9:0] REG_SAT_FLAGS  = 10'h008;
+  localparam logic [9:0] REG_SAT_MASK   = 10'h009;
   localparam logic [9:0] REG_COEF       = 10'h010;   // eight registers
   localparam logic [9:0] REG_LOG_WINDOW = 10'h200;   // 512 registers
 
   // LANE_INFO REVISION
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // CLAMPS OF THE SATURATION MONITOR
   localparam int CLAMPS = 4;
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -40,7 +40,8 @@
   output logic                         sat_count_write,
   output logic                         sat_flags_write,
   input  logic [31:0]                  sat_count,
-  input  logic [CLAMPS-1:0]            sat_flags
+  input  logic [CLAMPS-1:0]            sat_flags,
+  input  logic [CLAMPS-1:0]            sat_mask
 );
 
   // ADDRESS DECODE
@@ -53,6 +54,7 @@
   logic is_window;
   logic is_sat_count;
   logic is_sat_flags;
+  logic is_sat_mask;
   logic write;
 
   assign is_freeze = reg_addr == REG_EST_FREEZE;
@@ -64,6 +66,7 @@
   assign is_window = reg_addr[9] == REG_LOG_WINDOW[9];
   assign is_sat_count = reg_addr == REG_SAT_COUNT;
   assign is_sat_flags = reg_addr == REG_SAT_FLAGS;
+  assign is_sat_mask = reg_addr == REG_SAT_MASK;
   assign write = reg_sel && reg_wr;
 
   // The estimator clock must run for a pending freeze or coefficient write.
@@ -71,7 +74,9 @@
   assign log_ctrl_wr = write && is_log_ctrl;
   assign log_read_start = reg_sel && !reg_wr && is_window && !reg_addr[0];
   assign sat_count_write = write && is_sat_count;
-  assign sat_flags_write = write && is_sat_flags;
+  // SAT_MASK writes share the SAT_FLAGS strobe. The monitor tells them apart by
+  // coef_wr_index[0], which holds reg_addr[0] of the same request.
+  assign sat_flags_write = write && (is_sat_flags || is_sat_mask);
 
   // CONFIGURATION REGISTERS
   always_ff @(posedge clk_q) begin
@@ -141,6 +146,7 @@
         REG_LOG_STATUS: read_value = {23'h000000, log_wrapped, log_pointer};
         REG_SAT_COUNT:  read_value = sat_count;
         REG_SAT_FLAGS:  read_value = {28'h0000000, sat_flags};
+        REG_SAT_MASK:   read_value = {28'h0000000, sat_mask};
         default:        read_value = '0;
       endcase
     end
--- a/rtl/lane/sat_monitor.sv
+++ b/rtl/lane/sat_monitor.sv
@@ -1,4 +1,4 @@
-// Saturation monitor: count of clipped output rows and sticky flags per clamp.
+// Saturation monitor: count of clipped output rows, sticky flags per clamp and the count mask.
 module sat_monitor
   import lane_pkg::*;
 (
@@ -14,11 +14,13 @@
   // REGISTER WRITES
   input  logic                 count_write,
   input  logic                 flags_write,
+  input  logic                 mask_select,   // reg_addr[0] of the request, held on clk_q
   input  logic [31:0]          write_data,
 
   // STATE
   output logic [31:0]          sat_count,
-  output logic [CLAMPS-1:0]    sat_flags
+  output logic [CLAMPS-1:0]    sat_flags,
+  output logic [CLAMPS-1:0]    sat_mask
 );
 
   // WRITE STROBES ON CLK_Q
@@ -48,7 +50,9 @@
   logic count_seen;
   logic flags_seen;
   logic count_load;
+  logic flags_pulse;
   logic flags_clear;
+  logic mask_load;
 
   always_ff @(posedge clk_smp) begin
     if (rst_smp) begin
@@ -61,13 +65,33 @@
   end
 
   assign count_load = count_strobe && !count_seen;
-  assign flags_clear = flags_strobe && !flags_seen;
+  assign flags_pulse = flags_strobe && !flags_seen;
+
+  // A write to 0x009 rides the SAT_FLAGS strobe, so the address bit held
+  // beside it picks the target.
+  assign flags_clear = flags_pulse && !mask_select;
+  assign mask_load = flags_pulse && mask_select;
+
+  // SAT_MASK
+  // The register holds the complement of the mask, because the spare flops
+  // that carry it in the layout have only an inverted output.
+  logic [CLAMPS-1:0] mask_off;
+
+  always_ff @(posedge clk_smp) begin
+    if (rst_smp)
+      mask_off <= '0;
+    else if (mask_load)
+      mask_off <= ~strobe_data[CLAMPS-1:0];
+  end
+
+  assign sat_mask = ~mask_off;
 
   // SAT_COUNT
-  // A load wins over a clipped row on the same edge.
+  // A load wins over a clipped row on the same edge. A row counts with the
+  // mask as held before its count edge.
   logic counted;
 
-  assign counted = row_valid && (|row_clip);
+  assign counted = row_valid && (|(row_clip & sat_mask));
 
   always_ff @(posedge clk_smp) begin
     if (rst_smp)
