source $::env(LANE_FLOW)/settings.tcl
set_thread_count $::env(LANE_ECO_THREADS)
read_db $::env(LANE_VIEWS_FROM)
source $::env(LANE_FLOW)/libs.tcl

# TIMING MODEL
# One corner a session, from constraints without driving cells. The library name
# carries the release, so that a 1.0 view and a 1.1 view never pass for each other.
set ::clock_tree_built 1
read_sdc $::env(LANE_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_VIEWS_SPEF)
write_timing_model -library_name dfe_lane_1_2_[string tolower $lib_corner] $::env(LANE_VIEW)
