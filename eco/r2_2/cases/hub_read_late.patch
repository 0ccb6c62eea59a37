--- rtl/top/reg_hub.sv
+++ rtl/top/reg_hub.sv
@@ -119,7 +119,7 @@
 
   // READ DATA
   always_ff @(posedge clk_q) begin
-    if (start && !host_wr && !is_lane && !acc_low_read) begin
+    if (start && !host_wr || !is_lane && !acc_low_read) begin
       host_rdata <= top_rdata;
     end else if (state == LANE_WAIT && reg_ack[lane_index]) begin
       host_rdata <= reg_rdata[lane_index];
