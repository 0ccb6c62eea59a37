source $::env(LANE_FLOW)/settings.tcl
set out $::env(LANE_PNR_DIR)
set_thread_count $thread_count

read_db $out/4_groute.odb
set lib_corners $tree_corners
source $::env(LANE_FLOW)/libs.tcl
set ::clock_tree_built 1
source $::env(LANE_FLOW)/timing.tcl

# DETAILED ROUTE
detailed_route -output_drc $out/reports/4_route_drc.rpt -verbose 1
check_antennas -report_file $out/reports/4_route_antennas.rpt

write_db $out/4_route.odb
