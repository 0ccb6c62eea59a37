source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
source $::env(LANE_ECO_FLOW)/eco_procs.tcl
set out $::env(LANE_ECO_DIR)
set_thread_count $::env(LANE_ECO_THREADS)

read_db $out/e4_route.odb
set lib_corners $tree_corners
source $::env(LANE_FLOW)/libs.tcl
set ::clock_tree_built 1
source $::env(LANE_FLOW)/timing.tcl
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# ROUTE CHECKS
detailed_route -check_only -output_drc $out/reports/5_final_drc.rpt
set markers [drc_marker_count $out/reports/5_final_drc.rpt]
set antennas [check_antennas -report_file $out/reports/5_final_antennas.rpt]
puts "route checks: $markers router violations, $antennas antenna violations"
if {$markers || $antennas} {
  error "the filled lane has $markers router violations and $antennas antenna violations"
}

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $out/dfe_lane.[string tolower $corner].spef
}
read_spef $out/dfe_lane.[string tolower [lindex $view_corners 0]].spef

# ECO FIGURES
set start_cells [read_start_cells $out/e0_start.cells]
set lines [list "eco figures: [eco_figures $block $start_cells]"]
foreach line [scene_slacks $timing_scenes $hold_margin] {
  lappend lines "extracted $line"
}
foreach line [port_path_slacks scan_in* $timing_scenes] {
  lappend lines "scan_in $line"
}
set file [open $out/logs/eco_figures.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# SPARE CELLS
set dbu [$block getDefUnits]
set file [open $out/reports/spare_cells.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $file [format "%-24s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $file

# REPORTS AND STAGE CHECKS
source $::env(LANE_FLOW)/reports.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/stage_checks.tcl

# NAMES
# A net named like an instance makes the netlist unreadable for the equivalence and
# structure checks, so the stage stops on one.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {$clashes ne {}} {
  error "[llength $clashes] nets are named like instances: [lrange $clashes 0 9]"
}

# DATABASE AND NETLIST
write_db $out/5_final.odb
write_def $out/5_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_[lindex $vt_tags 0]] $out/dfe_lane.final.v
