# MODES AND SCENES
# Both modes are timed at every corner of the stage in one session.
read_sdc -mode func $::env(LANE_SDC_FUNC)
read_sdc -mode shift $::env(LANE_SDC_SHIFT)
set timing_scenes {}
foreach corner $lib_corners {
  foreach mode {func shift} {
    set scene [string tolower $corner]_$mode
    define_scene $scene -mode $mode -liberty [dict get $libs_of_corner $corner]
    lappend timing_scenes $scene
  }
}

# Behind the tree the clocks are propagated, and the port budgets, read with
# ::clock_tree_built set, count from the registers' mean latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# WIRES
# The platform's clock wire estimate is 51 ohm/um. Clock trees run on M5, which has 19.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS AND LAYERS
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
