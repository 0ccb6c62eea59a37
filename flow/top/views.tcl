set corner $::env(TOP_VIEW_CORNER)
set top_corners [list $corner]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_VIEWS_FROM)

# TIMING MODEL
# One corner per session, so that no other corner's delays leak into the
# model. The lanes are timed by their own views of the same corner, as at the
# top's sign-off, and the constraints are those that the views leave to the
# top's trees and wires.
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_VIEWS_SPEF)
write_timing_model -library_name panaca_dfe_[string tolower $corner] $::env(TOP_VIEW)
