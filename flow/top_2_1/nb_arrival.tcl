set corner $::env(NB_CORNER)
set top_corners $corner
source [file join [file dirname [info script]] libraries.tcl]
set out $::env(TOP_PNR_DIR)
set view [dict get [dict create SS $::env(LANE_LIB) TT $::env(LANE_LIB_TT) FF $::env(LANE_LIB_FF)] $corner]

# DESIGN
# One corner a session, on the final database and its extracted wires, or
# on a trial's clock tree or global routes.
set stage [expr {[info exists ::env(NB_STAGE)] ? $::env(NB_STAGE) : "5_final"}]
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
foreach mode {func shift} {
  define_scene $mode -mode $mode -liberty [dict get $libs_of_corner $corner]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "5_final"} {
  read_spef $out/5_final.spef
} elseif {$stage eq "4_groute"} {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M5-M6
  global_route
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# The lane's own tree from its view, as the clock tree stage reads it
source [file join [file dirname [info script]] lane_tree.tcl]

# Earliest arrival of either edge at a pin, from the rising edge of the
# mode's sample clock (scan_clk in shift)
proc earliest {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set best ""
  foreach {match rise fall} [regexp -all -inline {\(\w+ \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text] {
    foreach value [list $rise $fall] {
      if {$best eq "" || $value < $best} {
        set best $value
      }
    }
  }
  return $best
}

# LEAST NB_DATA ARRIVAL
# For each lane, the earliest nb_data or nb_valid arrival at its pins less
# the lane's mean clk_smp register arrival, which is the early arrival at
# its clk_smp pin plus its own tree. The lanes' -min input delay on these
# pins must stay below this figure.
file mkdir $out/reports
set report [open $out/reports/[expr {$stage eq "5_final" ? "" : "${stage}_"}]nb_arrival_[string tolower $corner].rpt w]
puts $report [format "%-6s %4s %10s %10s %10s %10s  %s" mode lane arrival "clock pin" "lane tree" least pin]
foreach mode {func shift} {
  set_mode $mode
  set worst ""
  for {set lane 0} {$lane < 8} {incr lane} {
    set clock_pin [get_pins u_lane$lane/clk_smp]
    with_output_to_variable text [list report_arrival -scene $mode -digits 3 $clock_pin]
    regexp {\^\) r ([-0-9.]+):} $text -> clock_early
    set tree [lane_tree_delay $view clk_smp [get_property $clock_pin slew_max_rise]]
    set least ""
    foreach pin [get_pins "u_lane$lane/nb_data* u_lane$lane/nb_valid"] {
      set arrival [earliest $pin $mode]
      if {$arrival ne "" && ($least eq "" || $arrival < $least)} {
        set least $arrival
        set least_pin [get_full_name $pin]
      }
    }
    set margin [expr {$least - $clock_early - $tree}]
    puts $report [format "%-6s %4d %10.1f %10.1f %10.1f %10.1f  %s" $mode $lane $least $clock_early $tree $margin $least_pin]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $least_pin]
    }
  }
  puts [format "NB %s %s: least nb_data arrival %.1f ps after the lane's mean clk_smp arrival, at %s" \
    $corner $mode {*}$worst]
}
close $report
