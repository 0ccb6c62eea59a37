# MODES AND SCENES
# Both modes are timed at the stage's corner in one session.
read_sdc -mode func $::env(LANE_SDC_FUNC)
read_sdc -mode shift $::env(LANE_SDC_SHIFT)
set timing_scenes {}
foreach mode {func shift} {
  set scene [string tolower $lib_corner]_$mode
  define_scene $scene -mode $mode -liberty $corner_libs
  lappend timing_scenes $scene
}

# WIRES
# The platform's clock wire estimate is 51 ohm/um. Clock trees run on M5, which has 19.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS AND LAYERS
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
