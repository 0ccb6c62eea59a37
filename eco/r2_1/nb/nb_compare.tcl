set platform $::env(PLATFORM_DIR)
set corner $::env(NB_CORNER)
set mode $::env(NB_MODE)
set lanes {0 1 2 3 4 5 6 7}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# FLAT DESIGN
# Both levels' netlists and parasitics, read as the flat timing check reads
# them, with the constraints read again once the parasitics are in.
read_verilog $::env(NB_LANE_NETLIST)
read_verilog $::env(NB_TOP_NETLIST)
link_design -hier panaca_dfe
set ::clock_tree_built 1

proc read_parasitics {} {
  global lanes
  read_spef $::env(NB_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path u_lane$lane $::env(NB_LANE_SPEF)
  }
}
read_parasitics
read_sdc $::env(NB_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
read_parasitics

# The top flow's reading of the lane's tree from its timing view
source $::env(NB_LANE_TREE_SCRIPT)

proc rising {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc earliest {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set times {}
  foreach {match rise fall} [regexp -all -inline "\\($clock \[\\^v\]\\) r (\[-0-9.\]+):\[-0-9.\]+ f (\[-0-9.\]+):" $text] {
    lappend times $rise $fall
  }
  if {$times eq {}} {
    return {}
  }
  return [tcl::mathfunc::min {*}$times]
}

# LANE REFERENCE
# For each lane, the clock at its clk_smp pin and at the registers behind
# it (those of the flat check: no SRAM, no clock gate), the lane's own part
# of the early mean, its earliest early and latest late register, and what
# the lane's view gives for the same tree at the pin's slew. Then the least
# nb_data and nb_valid arrival, at the pin as the flat check reads it and at
# the driver's output.
set clock [expr {$mode eq "func" ? "clk_smp" : "scan_clk"}]
set results [open $::env(NB_RESULTS) w]
puts $results "corner $corner mode $mode"
foreach lane $lanes {
  set clock_pin [get_pins u_lane$lane/clk_smp]
  lassign [rising $clock_pin $clock] pin_early pin_late
  set slew [get_property $clock_pin slew_max_rise]
  set view_tree [lane_tree_delay $::env(NB_LANE_VIEW) clk_smp $slew]

  set early_values {}
  set late_values {}
  foreach pin [get_fanout -from $clock_pin -endpoints_only -trace_arcs all] {
    if {![get_property $pin is_register_clock]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    set arrival [rising $pin $clock]
    if {$arrival eq {}} continue
    lappend early_values [lindex $arrival 0]
    lappend late_values [lindex $arrival 1]
  }
  set count [llength $early_values]
  set early_mean [expr {[tcl::mathop::+ {*}$early_values] / $count}]
  set late_mean [expr {[tcl::mathop::+ {*}$late_values] / $count}]
  set early_min [tcl::mathfunc::min {*}$early_values]
  set late_max [tcl::mathfunc::max {*}$late_values]

  set least {}
  foreach pin [get_pins [list u_lane$lane/nb_data* u_lane$lane/nb_valid]] {
    set time [earliest $pin $clock]
    if {$time ne {} && ($least eq {} || $time < [lindex $least 0])} {
      set least [list $time $pin]
    }
  }
  lassign $least least_time least_pin
  set driver [get_pins -of_objects [get_nets -of_objects $least_pin] -filter "direction == output"]
  set driver_time [earliest [lindex $driver 0] $clock]

  puts $results [format "lane %d registers %d pin_early %.1f pin_late %.1f slew %.1f early_mean %.1f late_mean %.1f\
    lane_early_mean %.1f lane_early_min %.1f lane_late_max %.1f view_tree %.1f least %.1f at %s driver %.1f at %s\
    figure %.1f view_figure %.1f" \
    $lane $count $pin_early $pin_late $slew $early_mean $late_mean \
    [expr {$early_mean - $pin_early}] [expr {$early_min - $pin_early}] [expr {$late_max - $pin_late}] $view_tree \
    $least_time [get_full_name $least_pin] $driver_time [get_full_name [lindex $driver 0]] \
    [expr {$least_time - $early_mean}] [expr {$least_time - $pin_early - $view_tree}]]
}
puts $results end
close $results
