--- a/constraints/panaca_dfe.func.sdc
+++ b/constraints/panaca_dfe.func.sdc
@@ -1,5 +1,7 @@
 # CLOCKS
-create_clock -name clk_smp -period 1000 [get_ports clk_smp]
+# Release 2.0 times clk_smp at 0.908 ns, whose half period is a whole
+# picosecond, so the divided clocks run at 1.816 and 3.632 ns.
+create_clock -name clk_smp -period 908 [get_ports clk_smp]
 create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
 
 # The divided clocks are declared on the divider's clock buffers, ahead of
@@ -9,9 +11,9 @@
 create_generated_clock -name clk_h -source [get_ports clk_smp] -edges {1 2 5} [get_pins u_clk_rst.u_h_buf.u_cell/Y]
 create_generated_clock -name clk_q -source [get_ports clk_smp] -edges {1 2 9} [get_pins u_clk_rst.u_q_buf.u_cell/Y]
 
-set_clock_uncertainty -setup 30 [get_clocks clk_smp]
-set_clock_uncertainty -setup 60 [get_clocks clk_h]
-set_clock_uncertainty -setup 120 [get_clocks clk_q]
+set_clock_uncertainty -setup 27.24 [get_clocks clk_smp]
+set_clock_uncertainty -setup 54.48 [get_clocks clk_h]
+set_clock_uncertainty -setup 108.96 [get_clocks clk_q]
 set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
 set_clock_uncertainty -hold 10 [all_clocks]
 
@@ -36,6 +38,9 @@
 set_load 6 [all_outputs]
 
 # PORT BUDGETS
+# The outside delays are those of the ADC PHY, the channelizer and the SoC
+# fabric, which do not scale with the clock. At 0.908 ns they leave 430.8 ps
+# inside the top for the ADC capture and 380.8 ps for the output path.
 source /opt/signoff/sdc.tcl
 
 # clk_smp ports
@@ -77,7 +82,8 @@
 
 # A 2 ns bound keeps every crossing path, held words included, well inside
 # the clk_q period, so the words have settled before the level that
-# qualifies them is seen.
+# qualifies them is seen. At 3.632 ns that still leaves 1.5 ns after the
+# uncertainty, and the clk_cfg side keeps its 5 ns period.
 set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_q]
 set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks clk_cfg]
 set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
