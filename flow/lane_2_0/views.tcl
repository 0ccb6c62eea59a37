source $::env(LANE_FLOW)/settings.tcl
set_thread_count $thread_count
read_db $::env(LANE_VIEWS_FROM)
source $::env(LANE_FLOW)/libs.tcl

# TIMING MODEL
# One corner per session, so that no other corner's delays leak into the model, and
# constraints without driving cells, which the model would count into every arc. The
# model carries the latency of the built trees and the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(LANE_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_VIEWS_SPEF)
write_timing_model -library_name dfe_lane_[string tolower $lib_corner] $::env(LANE_VIEW)
