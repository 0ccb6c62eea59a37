--- a/constraints/dfe_lane.func.sdc
+++ b/constraints/dfe_lane.func.sdc
@@ -1,15 +1,15 @@
 # CLOCKS
-create_clock -name clk_smp -period 1000 [get_ports clk_smp]
-create_clock -name clk_h -period 2000 -waveform {0 500} [get_ports clk_h]
-create_clock -name clk_q -period 4000 -waveform {0 500} [get_ports clk_q]
+create_clock -name clk_smp -period 908 [get_ports clk_smp]
+create_clock -name clk_h -period 1816 -waveform {0 454} [get_ports clk_h]
+create_clock -name clk_q -period 3632 -waveform {0 454} [get_ports clk_q]
 
 # The top makes clk_h and clk_q from clk_smp pulses that two clock gates
 # pass, so each is high for half a clk_smp period, and both rise on one
 # clk_smp rising edge. The three are timed as one synchronous family.
 
-set_clock_uncertainty -setup 30 [get_clocks clk_smp]
-set_clock_uncertainty -setup 60 [get_clocks clk_h]
-set_clock_uncertainty -setup 120 [get_clocks clk_q]
+set_clock_uncertainty -setup 27.24 [get_clocks clk_smp]
+set_clock_uncertainty -setup 54.48 [get_clocks clk_h]
+set_clock_uncertainty -setup 108.96 [get_clocks clk_q]
 set_clock_uncertainty -hold 10 [all_clocks]
 
 # ARRIVAL AT THE LANE PINS
@@ -21,6 +21,9 @@
 # as uncertainty on top of its own: the late lag less the mean or the mean
 # less the early lag, with the top's 5% derates, over every lane and those
 # four runs, plus 2 ps.
+# These figures were measured on the 1.x layouts at 1.0 GHz. The top's trunks
+# and divider cells are the same at 0.908 ns, so they stand as the estimate
+# for the 2.0 lane until a routed 2.0 top has been timed flat.
 # Sign-off reads one corner a session and names it in SIGNOFF_CORNER, and the
 # layout flow does the same for each corner's modes. Synthesis, which gives
 # no corner, times SS. The lane's timing views leave all of this out
@@ -39,8 +42,8 @@
     set_clock_latency -source $lag [get_clocks $clock]
   }
   set range [dict get $lag_range $pin_arrival_corner]
-  foreach {launch capture setup} {clk_smp clk_h 60 clk_h clk_smp 30 clk_smp clk_q 120 clk_q clk_smp 30
-                                   clk_h clk_q 120 clk_q clk_h 60} {
+  foreach {launch capture setup} {clk_smp clk_h 54.48 clk_h clk_smp 27.24 clk_smp clk_q 108.96
+                                   clk_q clk_smp 27.24 clk_h clk_q 108.96 clk_q clk_h 54.48} {
     set_clock_uncertainty -setup [expr {$setup + [dict get $range setup]}] -from [get_clocks $launch] -to [get_clocks $capture]
     set_clock_uncertainty -hold [expr {10 + [dict get $range hold]}] -from [get_clocks $launch] -to [get_clocks $capture]
   }
@@ -71,8 +74,11 @@
 # PORT BUDGETS
 # Every lane port is launched or captured by a register on the top's spine.
 # The top's clock-to-output and repeated wire take 600 ps of each hop, and
-# that part does not depend on the clock: a clk_q input can also end at a
-# clk_smp or clk_h register, which leaves it one clk_smp or clk_h period.
+# that part does not depend on the clock, so it stays at 600 ps at 0.908 ns.
+# The lane keeps 908 - 600 - 27.24 = 280.76 ps between a clk_smp pin and its
+# register (370 ps at 1.0 GHz). A clk_h or clk_q port gets the same 600 ps,
+# because it can also end at a clk_smp or clk_h register, which leaves it
+# one clk_smp or clk_h period.
 source /opt/signoff/sdc.tcl
 
 # clk_smp ports
@@ -86,8 +92,19 @@
 set_output_delay {*}$smp -max 600 $smp_outputs
 set_output_delay {*}$smp -min 0 $smp_outputs
 
-# scan_in reaches only the SI pins of the chains' first flops, which are
-# clk_smp flops, so it is timed like every other clk_smp input.
+# nb_data and nb_valid come from the out_stage registers on the top's spine.
+# Their hold counts from the least arrival at any lane's pins after that
+# lane's mean clk_smp register arrival, measured flat on the 1.2 layouts in
+# run nb-arrival-1 (SS 72.4 ps, TT 52.9, FF 40.7, all in lane 4), less the
+# earlier launch of the shorter 2.0 clk_smp tree at the top (9 ps at FF,
+# scaled by corner) and a margin of 10 ps at FF. The lag check of the 2.0
+# layouts fails where a lane's own flat figure falls below these.
+set nb_least_arrival [dict create SS 40 TT 28 FF 20]
+set_input_delay {*}$smp -min [dict get $nb_least_arrival $pin_arrival_corner] [get_ports {nb_valid nb_data*}]
+
+# scan_in reaches only the SI pins of the chains' first flops. Stitching
+# starts every chain on a clk_smp flop, so it is timed like every other
+# clk_smp input.
 
 # lane_id is tied at the top right at the pin and never switches, so it has
 # no hop delay, only that of the tie cell. It is timed on clk_smp so that no
--- a/constraints/dfe_lane.shift.sdc
+++ b/constraints/dfe_lane.shift.sdc
@@ -12,8 +12,9 @@
 # The top delays scan_clk into its clk_h and clk_q roots to match the
 # divider, so scan_clk reaches the lane's clk_h and clk_q pins after its
 # clk_smp pin. Lag and range are taken as in the functional constraints,
-# from the shift sessions of the same runs. The corner is chosen as there,
-# and the lane's timing views leave this out.
+# from the shift sessions of the same runs, and for the 0.908 ns grade they
+# are likewise the 1.x figures, which scan_clk's own period does not move.
+# The corner is chosen as there, and the lane's timing views leave this out.
 set pin_arrival_corner SS
 if {[info exists ::SIGNOFF_CORNER]} {
   set pin_arrival_corner $::SIGNOFF_CORNER
@@ -60,6 +61,11 @@
 set smp_inputs [get_ports {rst_smp lane_id* smp_valid smp_i* smp_q* xi_data* nb_valid nb_data* scan_in*}]
 set_input_delay {*}$scan -max 600 $smp_inputs
 set_input_delay {*}$scan -min 0 $smp_inputs
+
+# nb_data and nb_valid keep the least arrival of func, measured in the same
+# run from the shift sessions, where it was 1 to 6 ps later.
+set nb_least_arrival [dict create SS 40 TT 28 FF 20]
+set_input_delay {*}$scan -min [dict get $nb_least_arrival $pin_arrival_corner] [get_ports {nb_valid nb_data*}]
 set smp_outputs [get_ports {xo_data* dout_valid dout_i* dout_q* scan_out*}]
 set_output_delay {*}$scan -max 600 $smp_outputs
 set_output_delay {*}$scan -min 0 $smp_outputs
