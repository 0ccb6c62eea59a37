set top_corners $::env(GAP_CORNERS)
source flow/top_2_1/libraries.tcl
set wires $::env(GAP_WIRES)

# DESIGN
# One layout timed as a stage of the flow would time it: the corners of
# GAP_CORNERS in one session, and wires from the placement, from global
# routes or from a SPEF.
read_db $::env(GAP_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set scenes {}
foreach corner $top_corners {
  foreach mode {func shift} {
    set scene [string tolower $corner]_$mode
    define_scene $scene -mode $mode -liberty [dict get $libs_of_corner $corner]
    lappend scenes $scene
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
switch $wires {
  placement {
    estimate_parasitics -placement
  }
  groute {
    global_route
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(GAP_SPEF)
  }
}
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# HOLD SLACK OF EVERY ENDPOINT
# At FF, or at the corner that GAP_CHECK names
set check [expr {[info exists ::env(GAP_CHECK)] ? [string tolower $::env(GAP_CHECK)] : "ff"}]
set file [open $::env(GAP_OUT) w]
foreach mode {func shift} {
  set scene ${check}_$mode
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $file [format "%s\t%s\t%.2f" $mode [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack]]
  }
}
close $file
puts "GAP $wires [join $top_corners {+}]: $::env(GAP_OUT)"
