# The flat session of both levels, as the flat check builds it, with its
# results and report sent aside by the caller.
source [file join [file dirname [info script]] flat.tcl]

set endpoint_design flat
set endpoint_inputs [list "netlist $::env(TIMING_TOP_NETLIST)" "netlist $::env(TIMING_LANE_NETLIST)" \
  "parasitics $::env(TIMING_TOP_SPEF)" "parasitics $::env(TIMING_LANE_SPEF)"]
source [file join [file dirname [info script]] endpoint_setup.tcl]
