source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
source $::env(LANE_ECO_FLOW)/eco_procs.tcl
set out $::env(LANE_ECO_DIR)
set_thread_count $::env(LANE_ECO_THREADS)

read_db $out/e2_spares.odb
set lib_corners $tree_corners
source $::env(LANE_FLOW)/libs.tcl
set ::clock_tree_built 1
source $::env(LANE_FLOW)/timing.tcl
set block [ord::get_db_block]
set start_cells [read_start_cells $out/e0_start.cells]
set start_nets [read_start_nets $out/e0_start.nets]

# LEGALIZATION
set locked [lock_start_cells $block $start_cells]
global_route -start_incremental
detailed_placement
release_cells $locked
check_placement
global_route -end_incremental -congestion_report_file $out/reports/e3_congestion.rpt
estimate_parasitics -global_routing
puts "legalized: [eco_figures $block $start_cells]"
foreach line [scene_slacks $timing_scenes $hold_margin] {
  puts "before repair $line"
}
report_checks -path_delay max -scene ss_func -group_path_count 20 -endpoint_path_count 1 -slack_max 0 -format end
report_checks -path_delay min -scene ff_func -group_path_count 20 -endpoint_path_count 1 -slack_max $hold_margin -format end

# REPAIR OF THE NEW LOGIC
# Start cells keep their masters, and nets that the ECO left alone keep their drivers
# and loads, so repair can only size new cells and buffer new or changed nets.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set changed [changed_nets $block $start_cells $start_nets]
foreach net [$block getNets] {
  if {$net ni $changed && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "repair: [llength $changed] new or changed nets free"

# Hold is repaired to 5 ps over the flow's margin, because sign-off read the new scan
# paths at FF up to 4 ps worse than the global-route estimate does.
set repair_hold_margin [expr {$hold_margin + 5}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $repair_hold_margin
set_dont_use $hold_delay_cells
foreach object $held {
  $object setDoNotTouch 0
}

# Repair moves cells toward their loads even under dont_touch. Start cells go back to
# their places before the new cells are legalized around them.
set restored [restore_start_places $block $start_cells]
puts "repair moved [llength $restored] start cells, put back: [lrange $restored 0 9]"
set locked [lock_start_cells $block $start_cells]
detailed_placement
release_cells $locked
check_placement
global_connect
global_route -end_incremental -congestion_report_file $out/reports/e3_congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
set figures [eco_figures $block $start_cells]
puts "repaired: $figures"
foreach line [scene_slacks $timing_scenes $hold_margin] {
  puts "after repair $line"
}
source $::env(LANE_FLOW)/reports.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/stage_checks.tcl
if {[dict get $figures cells_moved] || [dict get $figures cells_resized]} {
  error "start cells were moved or resized: $figures"
}

write_db $out/e3_place.odb
