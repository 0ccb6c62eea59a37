diff -ruN a/scripts/phase/phase_tb.sv b/scripts/phase/phase_tb.sv
--- a/scripts/phase/phase_tb.sv
+++ b/scripts/phase/phase_tb.sv
@@ -98,14 +98,14 @@
   assign h_buffer = dut.\u_clk_rst.u_h_buf.u_cell .Y;
   assign q_buffer = dut.\u_clk_rst.u_q_buf.u_cell .Y;
   assign reset_done = !dut.\u_clk_rst.reset_done$_DFFE_PP_ .QN;
-  // Synthesis of the 2.0 lane gives the log counter flops a synchronous
-  // reset, which their names carry.
+  // Synthesis of the 2.2 lane maps the log counter flops with an enable and
+  // no synchronous reset, which their names carry.
 `define LANE_LEAVES(lane) \
   assign lane_smp_flop[lane] = dut.u_lane``lane``.\u_reset.smp_stage[2]$_DFF_P_ .CLK; \
   assign lane_h_flop[lane] = dut.u_lane``lane``.\u_reset.h_stage[2]$_DFF_P_ .CLK; \
   assign lane_q_flop[lane] = dut.u_lane``lane``.\u_reset.q_stage[2]$_DFF_P_ .CLK; \
   assign lane_est_flop[lane] = dut.u_lane``lane``.\u_lms.cap_i[0]$_DFF_P_ .CLK; \
-  assign lane_log_flop[lane] = dut.u_lane``lane``.\u_log.count[0]$_SDFFE_PP0P_ .CLK;
+  assign lane_log_flop[lane] = dut.u_lane``lane``.\u_log.count[0]$_DFFE_PP_ .CLK;
 `else
   assign smp_root = dut.u_clk_rst.u_smp_mux.u_cell.Y;
   assign h_root = dut.u_clk_rst.u_h_mux.u_cell.Y;
