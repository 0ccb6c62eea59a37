source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
set out $::env(LANE_PNR_DIR)
set_thread_count $thread_count

read_db $out/4_route.odb
set lib_corners $tree_corners
source $::env(LANE_FLOW)/libs.tcl
set ::clock_tree_built 1
source $::env(LANE_FLOW)/timing.tcl
set block [ord::get_db_block]

# EXTRACTED WIRES
extract_lane_parasitics $out/4_route.spef
set before [violation_counts $eco_hold_margin]
puts "routed: $before"

# REPAIR ROUND
# Only when the extracted lane misses setup, hold with its margin, or a limit. Cells
# that keep their place and size are locked while the new ones are legalized, so the
# router touches only the nets around the change.
if {[dict get $before setup] > 0 || [dict get $before hold] > 0 || [dict get $before limits] > 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_delay_cells

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt
  detailed_route -output_drc $out/reports/4_eco_drc.rpt -verbose 1

  extract_lane_parasitics $out/4_eco.spef
  puts "after the repair round: [violation_counts $eco_hold_margin]"
} else {
  puts "no repair round: the routed lane meets setup, hold and limits"
}

# REPORTS
source $::env(LANE_FLOW)/reports.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/stage_checks.tcl

write_db $out/4_eco.odb
