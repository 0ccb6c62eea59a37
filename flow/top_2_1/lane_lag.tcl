set corner $::env(LAG_CORNER)
set top_corners $corner
source [file join [file dirname [info script]] libraries.tcl]
set out $::env(TOP_PNR_DIR)

# DESIGN
# One corner a session, on the final database and its extracted wires, or
# on a trial's clock tree or global routes.
set stage [expr {[info exists ::env(LAG_STAGE)] ? $::env(LAG_STAGE) : "5_final"}]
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

proc rising {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# LAG OF THE DIVIDED CLOCKS AT THE LANE PINS
# For each lane, clk_h and clk_q at its pins after clk_smp at its pin: the
# early divided clock less the late clk_smp, and the late less the early,
# with the constraints' derates. The lane's constraints take the lag as a
# mean and a range, which these figures must stay inside.
file mkdir $out/reports
set report [open $out/reports/[expr {$stage eq "5_final" ? "" : "${stage}_"}]lane_lag_[string tolower $corner].rpt w]
puts $report [format "%-6s %-6s %4s %10s %10s" mode clock lane least most]
foreach mode {func shift} {
  set_mode $mode
  foreach clock {clk_h clk_q} {
    set least ""
    set most ""
    set sum 0.0
    for {set lane 0} {$lane < 8} {incr lane} {
      lassign [rising [get_pins u_lane$lane/clk_smp] $mode] smp_early smp_late
      lassign [rising [get_pins u_lane$lane/$clock] $mode] early late
      set low [expr {$early - $smp_late}]
      set high [expr {$late - $smp_early}]
      puts $report [format "%-6s %-6s %4d %10.1f %10.1f" $mode $clock $lane $low $high]
      if {$least eq "" || $low < $least} {
        set least $low
      }
      if {$most eq "" || $high > $most} {
        set most $high
      }
      set sum [expr {$sum + ($low + $high) / 2.0}]
    }
    puts [format "LAG %s %s %s: %.1f to %.1f ps, mean %.1f ps" $corner $mode $clock $least $most [expr {$sum / 8}]]
  }
}
close $report
