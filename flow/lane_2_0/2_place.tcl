source $::env(LANE_FLOW)/settings.tcl
set out $::env(LANE_PNR_DIR)
file mkdir $out/reports
set_thread_count $thread_count

read_db $out/1_floorplan.odb
source $::env(LANE_FLOW)/libs.tcl
source $::env(LANE_FLOW)/timing.tcl

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source $::env(LANE_FLOW)/scan_stitch.tcl

# PORT BUFFERS
# Every switching port meets a buffer first, so the top's wire sees one known load and
# each output one known driver.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
source $::env(LANE_FLOW)/reports.tcl
source $::env(LANE_FLOW)/stage_checks.tcl

write_db $out/2_place.odb
write_def $out/2_place.def
