set top_corners {SS FF}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] vt_classes.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_PNR_DIR)

# DESIGN
read_db $out/5_final.odb
set block [ord::get_db_block]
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
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
read_spef $out/5_final.spef

# The constraints are read again with the parasitics in, so that the port
# budgets count from the mean latency on extracted wires.
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
foreach scene $scenes {
  foreach p $::env(PATHS) {
    set pe [find_timing_paths -path_delay min -to [get_pins $p] -scenes $scene]
    puts "MULTI $scene $p slack [get_property $pe slack]"
  }
}
report_checks -path_delay min -to [get_pins [lindex $::env(PATHS) 0]] -scenes ss_func -format full_clock_expanded -digits 1
