# CLOCK FIGURES
# For each functional clock and corner: the arrival at the lane clock pins,
# with the farthest lane pin against the 300 ps that the clock plan gives the
# top at SS, and the spread of the top's own register latencies. Arrivals
# count from the clk_smp pin, so a divided clock includes its gate.
file mkdir $out/reports
set report [open $out/reports/${clock_report_stage}_clocks.rpt w]
puts $report [format "%-9s %-8s %10s %10s %10s %10s %8s" scene clock "lane min" "lane max" "top min" "top max" registers]
foreach scene $scenes {
  if {![string match *_func $scene]} {
    continue
  }
  foreach clock {clk_smp clk_h clk_q} {
    set lane_times {}
    foreach pin [get_pins u_lane*/$clock] {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      lappend lane_times $late
    }
    set top_times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      if {[string match u_lane* [get_full_name $pin]]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend top_times [expr {($early + $late) / 2}]
      }
    }
    set lane_times [lsort -real $lane_times]
    set top_times [lsort -real $top_times]
    puts $report [format "%-9s %-8s %10.1f %10.1f %10.1f %10.1f %8d" $scene $clock \
      [lindex $lane_times 0] [lindex $lane_times end] [lindex $top_times 0] [lindex $top_times end] [llength $top_times]]
    puts [format "CLOCK %s %s %s: lane pins %.1f to %.1f ps, top registers %.1f to %.1f ps (%d)" $clock_report_stage $scene $clock \
      [lindex $lane_times 0] [lindex $lane_times end] [lindex $top_times 0] [lindex $top_times end] [llength $top_times]]
  }
}

# SLACK
puts $report ""
foreach scene $scenes {
  puts $report [format "%-9s setup %8.1f ps  hold %8.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  puts [format "SLACK %s %s: setup %.1f ps, hold %.1f ps" $clock_report_stage $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $report
