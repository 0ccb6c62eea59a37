source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
set out $::env(LANE_PNR_DIR)
set_thread_count $thread_count

read_db $out/4_eco.odb
set lib_corners $tree_corners
source $::env(LANE_FLOW)/libs.tcl
set ::clock_tree_built 1
source $::env(LANE_FLOW)/timing.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement

# ROUTE CHECKS
# The fill must leave the routing clean: any violation or antenna stops the stage.
detailed_route -check_only -output_drc $out/reports/5_final_drc.rpt
set markers [drc_marker_count $out/reports/5_final_drc.rpt]
set antennas [check_antennas -report_file $out/reports/5_final_antennas.rpt]
puts "route checks: $markers router violations, $antennas antenna violations"
if {$markers || $antennas} {
  error "the filled lane has $markers router violations and $antennas antenna violations"
}

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner's file holds the same wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $out/dfe_lane.[string tolower $corner].spef
}
read_spef $out/dfe_lane.[string tolower [lindex $view_corners 0]].spef

# REPORTS AND STAGE CHECKS
source $::env(LANE_FLOW)/reports.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/stage_checks.tcl

# DATABASE AND NETLIST
# The extraction leaves the wires as they are (a DEF written before and after it is the
# same), so the database follows the checks. Fill, decoupling and tap cells carry no
# logic and stay out of the netlist.
write_db $out/5_final.odb
write_def $out/5_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_[lindex $vt_tags 0]] $out/dfe_lane.final.v
