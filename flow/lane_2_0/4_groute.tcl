source $::env(LANE_FLOW)/settings.tcl
set out $::env(LANE_PNR_DIR)
set_thread_count $thread_count

read_db $out/3_cts.odb
set lib_corners $tree_corners
source $::env(LANE_FLOW)/libs.tcl
set ::clock_tree_built 1
source $::env(LANE_FLOW)/timing.tcl

# GLOBAL ROUTE
# A route with overflow stops the stage.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $out/reports/congestion.rpt

# REPAIRS ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $out/reports/congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
source $::env(LANE_FLOW)/reports.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/stage_checks.tcl

write_db $out/4_groute.odb
write_def $out/4_groute.def
