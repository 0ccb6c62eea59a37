# SINK LATENCIES
# Each flop's clock pin gives its early and late rising arrival, less the
# time of the source edge that causes it, so a divided clock includes the
# divider's delay. Macros, latches, clock gates and the divider are not sinks
# of a tree.
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_pins [get_full_name $pin] 1
}

proc sink_latencies {clock pins} {
  global flop_pins
  lassign [[get_clocks $clock] waveform] rise fall
  set sinks {}
  foreach pin $pins {
    if {![dict exists $flop_pins [get_full_name $pin]]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock (\[\\^v\])\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> source early late]} {
      set edge [expr {$source eq "^" ? $rise : $fall}]
      dict set sinks [get_full_name $cell] [list [expr {$early - $edge}] [expr {$late - $edge}]]
    }
  }
  return $sinks
}

foreach clock $family {
  set latency($clock) [sink_latencies $clock $clock_pins($clock)]
  if {[dict size $latency($clock)] == 0} {
    error "$clock reaches no flop"
  }
}

# SKEW AND INSERTION
# Skew is the spread of the sinks' mean latency, midway between early and
# late, over the whole design. Insertion is the latest late arrival at a lane
# flop, derates included.
foreach clock $family {
  set low {}
  set high {}
  set lane_late {}
  dict for {cell times} $latency($clock) {
    lassign $times early late
    set middle [expr {($early + $late) / 2}]
    if {$low eq {} || $middle < [lindex $low 0]} {
      set low [list $middle $cell]
    }
    if {$high eq {} || $middle > [lindex $high 0]} {
      set high [list $middle $cell]
    }
    if {[string match u_lane* $cell] && ($lane_late eq {} || $late > [lindex $lane_late 0])} {
      set lane_late [list $late $cell]
    }
  }
  puts $results [format "skew %s %.1f sinks %d earliest %s latest %s" $clock \
    [expr {[lindex $high 0] - [lindex $low 0]}] [dict size $latency($clock)] [lindex $low 1] [lindex $high 1]]
  if {$lane_late eq {}} {
    error "$clock reaches no lane flop"
  }
  puts $results [format "insertion %s %.1f at %s" $clock {*}$lane_late]
}

# CROSSINGS
# For every register that captures a path between clk_smp and a divided clock,
# in either direction, the difference of mean latency to each register that
# launches such a path into it. Captures at macros and clock gates are counted
# apart, as they have no sink latency.
foreach divided {clk_h clk_q} {
  foreach {from to} [list clk_smp $divided $divided clk_smp] {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    set worst {}
    set pairs 0
    set skipped 0
    foreach path $paths {
      set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {![dict exists $latency($to) $capture]} {
        incr skipped
        continue
      }
      lassign [dict get $latency($to) $capture] early late
      set capture_time [expr {($early + $late) / 2}]
      foreach launch [get_fanin -to [get_property $path endpoint] -startpoints_only -only_cells] {
        set launch [get_full_name $launch]
        if {![dict exists $latency($from) $launch]} continue
        lassign [dict get $latency($from) $launch] early late
        set difference [expr {abs(($early + $late) / 2 - $capture_time)}]
        incr pairs
        if {$worst eq {} || $difference > [lindex $worst 0]} {
          set worst [list $difference $launch $capture]
        }
      }
    }
    if {$worst eq {}} {
      puts $results "crossing $from $to none endpoints [llength $paths] skipped $skipped"
      continue
    }
    lassign $worst difference launch capture
    puts $results [format "crossing %s %s %.1f pairs %d skipped %d launch %s capture %s" \
      $from $to $difference $pairs $skipped $launch $capture]
  }
}

# Path-based skew with derates and reconvergence credit, for reference.
report_clock_skew -clocks [get_clocks $family] -digits 1 >> $::env(TIMING_REPORT)
report_clock_latency -clocks [get_clocks $family] -digits 1 >> $::env(TIMING_REPORT)
