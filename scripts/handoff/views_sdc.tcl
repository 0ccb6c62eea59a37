source [file join [file dirname [info script]] procs.tcl]
set corner $::env(HANDOFF_CORNER)

# DESIGN
read_corner_libraries $corner [lindex [array get ::env HANDOFF_BLOCK_LIB] 1]
read_db $::env(HANDOFF_DB)

# CONSTRAINTS
# The views time the level from an ideal edge at each clock pin, on its own
# trees and wires, so the drivers, the clock latencies and the uncertainty
# between clocks that describe the level's surroundings are left out. The
# constraints are read as sign-off reads them at this corner, with the trees
# built, and written back as the timer holds them.
narrow_command set_driving_cell
narrow_command set_clock_latency
narrow_command set_clock_uncertainty own_clock_uncertainty

# A timing model carries no multicycle, so the lane's scan_in keeps its plain
# setup check in the views, the tighter of the two.
narrow_command set_multicycle_path
set_signoff_corner $corner func
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_VIEWS_SDC)

set counts [dict create]
foreach call $::narrowed {
  dict incr counts [lindex $call 0]
}
puts "VIEWS SDC $corner: [llength $::narrowed] calls left out, $counts"
