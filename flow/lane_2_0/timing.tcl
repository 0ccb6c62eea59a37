# MODES AND SCENES
# The constraints give the divided clocks the arrival that the top gives them
# at the lane pins, which differs by corner. Each corner therefore reads both
# modes' constraints into modes of its own, named like their scenes, with
# SIGNOFF_CORNER set as sign-off sets it.
set timing_scenes {}
foreach corner $lib_corners {
  set ::env(SIGNOFF_CORNER) $corner
  foreach mode {func shift} {
    set scene [string tolower $corner]_$mode
    read_sdc -mode $scene $::env(LANE_SDC_[string toupper $mode])
    define_scene $scene -mode $scene -liberty [dict get $libs_of_corner $corner]
    lappend timing_scenes $scene
  }
}
set func_scenes [lsearch -all -inline $timing_scenes *_func]

# Behind the tree the clocks are propagated, and the port budgets, read with
# ::clock_tree_built set, count from the registers' mean latency. That mean
# needs every scene defined, so each mode's constraints are read once more.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach corner $lib_corners {
    set ::env(SIGNOFF_CORNER) $corner
    foreach mode {func shift} {
      set scene [string tolower $corner]_$mode
      read_sdc -mode $scene $::env(LANE_SDC_[string toupper $mode])
      set_mode $scene
      set_propagated_clock [all_clocks]
    }
  }
}

# WIRES
# The platform's clock wire estimate is 51 ohm/um. Clock trees run on M5, which has 19.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS AND LAYERS
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
