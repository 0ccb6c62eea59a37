--- a/constraints/dfe_lane.func.sdc
+++ b/constraints/dfe_lane.func.sdc
@@ -86,14 +86,8 @@
 set_output_delay {*}$smp -max 600 $smp_outputs
 set_output_delay {*}$smp -min 0 $smp_outputs
 
-# scan_in reaches only the SI pins of the chains' first flops, which scan_en
-# at 0 leaves unused in this mode. Its setup is therefore given one more
-# capture period, so that the crossing into a clk_h or clk_q flop does not
-# squeeze it, and the hold check stays on its usual edge, as at every
-# clocked port. The equivalence check of the lane, with scan_en held at 0,
-# proves that no register depends on scan_in.
-set_multicycle_path -setup -end 2 -from [get_ports scan_in*]
-set_multicycle_path -hold -end 1 -from [get_ports scan_in*]
+# scan_in reaches only the SI pins of the chains' first flops, which are
+# clk_smp flops, so it is timed like every other clk_smp input.
 
 # lane_id is tied at the top right at the pin and never switches, so it has
 # no hop delay, only that of the tie cell. It is timed on clk_smp so that no
