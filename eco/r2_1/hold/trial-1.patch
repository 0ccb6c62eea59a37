diff -ru a/flow/top_2_1/3_cts.tcl b/flow/top_2_1/3_cts.tcl
--- a/flow/top_2_1/3_cts.tcl
+++ b/flow/top_2_1/3_cts.tcl
@@ -620,6 +620,9 @@
 # alone. SLVT then goes only to paths that still fail, so that flops,
 # lockup latches, slew repair, hold buffers and every path that LVT closes
 # stay on LVT. The nb_data and nb_valid cells are held throughout.
+# Hold is not repaired here. The repairs on global routes resize about
+# 2,200 cells and add about 3,900 repeaters before hold is repaired there,
+# so a hold cell placed on these estimates mostly ends on a changed path.
 estimate_parasitics -placement
 repair_design
 source [file join [file dirname [info script]] vt_classes.tcl]
@@ -631,7 +634,6 @@
 vt_hold 0
 vt_nb_lvt "VT CTS"
 set_dont_use {*_ASAP7_75t_SL}
-repair_timing -hold -hold_margin 15
 vt_report [vt_classes] "VT CTS"
 detailed_placement
 check_placement
diff -ru a/flow/top_2_1/4_eco.tcl b/flow/top_2_1/4_eco.tcl
--- a/flow/top_2_1/4_eco.tcl
+++ b/flow/top_2_1/4_eco.tcl
@@ -71,7 +71,7 @@
   vt_hold 0
   vt_nb_lvt "VT ECO"
   set_dont_use {*_ASAP7_75t_SL}
-  repair_timing -hold -hold_margin 5
+  hold_repair 6
   detailed_placement
   set touched {}
   foreach inst [$block getInsts] {
diff -ru a/flow/top_2_1/4_groute.tcl b/flow/top_2_1/4_groute.tcl
--- a/flow/top_2_1/4_groute.tcl
+++ b/flow/top_2_1/4_groute.tcl
@@ -47,7 +47,10 @@
 vt_hold 0
 vt_nb_lvt "VT GROUTE"
 set_dont_use {*_ASAP7_75t_SL}
-repair_timing -hold -hold_margin 10
+
+# Hold misses alone are repaired on global routes. The margin is left to
+# the extracted wires of the next stage.
+hold_repair 0
 vt_report [vt_classes] "VT GROUTE"
 detailed_placement
 check_placement
diff -ru a/flow/top_2_1/4_route.tcl b/flow/top_2_1/4_route.tcl
--- a/flow/top_2_1/4_route.tcl
+++ b/flow/top_2_1/4_route.tcl
@@ -91,7 +91,11 @@
 vt_hold 0
 vt_nb_lvt "VT ROUTE"
 set_dont_use {*_ASAP7_75t_SL}
-repair_timing -hold -hold_margin 10
+
+# On extracted wires, FF hold read at most 4.7 ps better here than at
+# sign-off on endpoints within 40 ps of their limit (run top-2-1-close-1).
+# The margin is that gap rounded up, with 1 ps for the new routes.
+hold_repair 6
 detailed_placement
 set touched {}
 foreach inst [$block getInsts] {
diff -ru a/flow/top_2_1/libraries.tcl b/flow/top_2_1/libraries.tcl
--- a/flow/top_2_1/libraries.tcl
+++ b/flow/top_2_1/libraries.tcl
@@ -42,3 +42,13 @@
 } else {
   puts "NOTE: dfe_lane has no timing view, so paths into and out of the lanes are not timed"
 }
+
+# HOLD REPAIR
+# Every stage repairs hold through this procedure. The file that
+# TOP_HOLD_HOOK names may set it up for the router in use.
+proc hold_repair {margin} {
+  repair_timing -hold -hold_margin $margin
+}
+if {[info exists ::env(TOP_HOLD_HOOK)]} {
+  source $::env(TOP_HOLD_HOOK)
+}
