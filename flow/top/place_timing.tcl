source [file join [file dirname [info script]] libraries.tcl]
set out $::env(TOP_PNR_DIR)
set mode $::env(TOP_MODE)

# DESIGN
read_db $out/2_place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# REPORTS
file mkdir $out/reports
set report $out/reports/2_place_timing_$mode.rpt
set file [open $report w]
puts $file "Placement timing, mode $mode, SS 0.63 V 100 C, ideal clocks, derates and uncertainty of the mode's constraints"
if {!$lane_timed} {
  puts $file "dfe_lane has no timing view: paths into and out of the lanes are not judged"
}
puts $file ""
puts $file [format "%-10s %-10s %12s %12s" launch capture "setup (ps)" "hold (ps)"]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name $clock]
}
foreach launch [lsort $clocks] {
  foreach capture [lsort $clocks] {
    set slack {}
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay]
      if {[llength $paths] == 0} {
        lappend slack -
      } else {
        lappend slack [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
    if {$slack ne {- -}} {
      puts $file [format "%-10s %-10s %12s %12s" $launch $capture {*}$slack]
    }
  }
}
close $file

report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

puts [format "PLACE TIMING %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
