# RESULTS
set results [open $::env(ENDPOINT_RESULTS) w]
puts $results "design $endpoint_design"
puts $results "mode $mode"
puts $results "corner $corner"
foreach line $endpoint_inputs {
  puts $results "input $line"
}
set failures 0
proc verdict {passed text} {
  global results failures endpoint_design mode corner
  set line "[expr {$passed ? "PASS" : "FAIL"}] $endpoint_design $mode $corner $text"
  puts $line
  puts $results $line
  if {!$passed} {
    incr failures
  }
}

# ENDPOINT CLASSES
# Flops, SRAMs and hardened lanes timed by their Liberty are the register
# endpoints. The scan lockup latches are kept apart, because a latch that
# borrows reads a setup slack of zero whatever the margin of its path.
set class_cells(flop) {}
set class_cells(sram) {}
set class_cells(block) {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    lappend class_cells(sram) $cell
  } elseif {$master eq "dfe_lane"} {
    lappend class_cells(block) $cell
  } else {
    lappend class_cells(flop) $cell
  }
}
set class_cells(latch) [all_registers -level_sensitive -cells]

# WORST SETUP BY CLASS
# The path objects of one search do not outlive the next, so each result is
# kept as slack, endpoint, startpoint, launch and capture clock, and the
# endpoint pin itself.
proc worst_setup {args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_name [get_property $path startpoint_clock]] \
    [get_name [get_property $path endpoint_clock]] [get_property $path endpoint]]
}

proc path_text {worst} {
  lassign $worst slack endpoint startpoint launch capture
  return [format "%.1f %s from %s launch %s capture %s" $slack $endpoint $startpoint $launch $capture]
}

set register_worst {}
foreach class {flop sram block latch} {
  set count [llength $class_cells($class)]
  set worst {}
  if {$count > 0} {
    set worst [worst_setup -to $class_cells($class)]
  }
  if {$worst eq ""} {
    puts $results "worst $class cells $count no path"
    continue
  }
  puts $results "worst $class cells $count [path_text $worst]"
  if {$class ne "latch" && ($register_worst eq "" || [lindex $worst 0] < [lindex $register_worst 0])} {
    set register_worst $worst
  }
}
puts $results [format "worst any %.1f" [sta::worst_slack -max]]

if {$register_worst eq ""} {
  verdict 0 "setup at flops and SRAMs: no path"
} else {
  lassign $register_worst slack endpoint startpoint launch capture
  verdict [expr {$slack >= 0}] [format "setup at flops and SRAMs: %.1f ps at %s from %s, %s to %s" \
    $slack $endpoint $startpoint $launch $capture]
}

# LATCH BORROWING
# The borrowed time is read from each latch's path report, with the worst
# path that leaves the latch and so carries the borrowed time on.
set borrowing {}
set scratch $::env(ENDPOINT_REPORT).latch
foreach pin [all_registers -level_sensitive -data_pins] {
  report_checks -to $pin -path_delay max -digits 1 > $scratch
  set scratch_file [open $scratch]
  set text [read $scratch_file]
  close $scratch_file
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} continue
  set borrow 0.0
  regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+time borrowed from endpoint} $text -> borrow
  regexp {Startpoint: (\S+)} $text -> startpoint
  if {$slack < 0} {
    verdict 0 "latch [get_full_name $pin]: slack $slack ps with $borrow ps borrowed"
  }
  if {$borrow > 0} {
    lappend borrowing [list $pin $slack $borrow $startpoint]
  }
}
file delete $scratch
set borrowing [lsort -real -decreasing -index 2 $borrowing]
foreach latch $borrowing {
  lassign $latch pin slack borrow startpoint
  set onward [worst_setup -from [get_cells -of_objects $pin]]
  set next [expr {$onward eq "" ? "no path" : [format "%.1f at %s" {*}[lrange $onward 0 1]]}]
  puts $results "latch [get_full_name $pin] slack $slack borrow $borrow from $startpoint onward $next"
}
puts $results "latches [llength $class_cells(latch)] borrowing [llength $borrowing]"
puts $results "end"
close $results

# PATH REPORT
# The worst register path and the three latches that borrow most, each with
# the path that leaves it.
set report [open $::env(ENDPOINT_REPORT) w]
puts $report "Setup of $endpoint_design, mode $mode, corner $corner"
close $report
if {$register_worst ne ""} {
  report_checks -to [lindex $register_worst 5] -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $::env(ENDPOINT_REPORT)
}
foreach latch [lrange $borrowing 0 2] {
  set pin [lindex $latch 0]
  report_checks -to $pin -path_delay max -format full_clock_expanded -digits 1 >> $::env(ENDPOINT_REPORT)
  report_checks -from [get_cells -of_objects $pin] -path_delay max -format full_clock_expanded \
    -digits 1 >> $::env(ENDPOINT_REPORT)
}

if {$failures > 0} {
  exit 1
}
