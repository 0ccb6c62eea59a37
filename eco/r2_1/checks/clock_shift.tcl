source [file join [file dirname [info script]] flat_design.tcl]

# MODES
# Both modes in one session: the functional one sorts the sinks into the
# three trees and finds the crossing registers, the shift one times them.
read_sdc -mode func $::env(TIMING_SDC_FUNC)
read_sdc -mode shift $::env(TIMING_SDC_SHIFT)
foreach mode {func shift} {
  define_scene $mode -mode $mode -liberty $corner_libs
}
read_parasitics
read_sdc -mode func $::env(TIMING_SDC_FUNC)
read_sdc -mode shift $::env(TIMING_SDC_SHIFT)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  derate_lane_sram
}

# SINKS OF EACH TREE
# Flops only: macros, latches, clock gates and the divider are not sinks.
set_mode func
set family {clk_smp clk_h clk_q}
foreach clock $family {
  set tree($clock) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} continue
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in $family} {
      dict set tree([get_name $clock]) [get_full_name $cell] [get_full_name $pin]
    }
  }
}

# CROSSING REGISTERS
# Every capture register of a path between clk_smp and a divided clock, in
# either direction, with each register that launches such a path into it.
set crossings {}
foreach divided {clk_h clk_q} {
  foreach {from to} [list clk_smp $divided $divided clk_smp] {
    set pairs {}
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {![dict exists $tree($to) $capture]} continue
      foreach launch [get_fanin -to [get_property $path endpoint] -startpoints_only -only_cells] {
        set launch [get_full_name $launch]
        if {[dict exists $tree($from) $launch]} {
          lappend pairs [list $launch $capture]
        }
      }
    }
    lappend crossings $from $to $pairs
  }
}

# SHIFT LATENCIES
set_mode shift
proc shift_latency {pin} {
  with_output_to_variable text [list report_arrival -scene shift -digits 3 $pin]
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

set results [open $::env(SHIFT_RESULTS) w]
puts $results "corner $corner"
puts $results "mode shift"
foreach clock $family {
  set latency($clock) [dict create]
  set unclocked 0
  dict for {cell pin} $tree($clock) {
    set times [shift_latency [get_pins $pin]]
    if {$times eq {}} {
      incr unclocked
      continue
    }
    dict set latency($clock) $cell $times
  }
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
  if {$low eq {} || $lane_late eq {}} {
    error "scan_clk reaches no flop of the $clock tree"
  }
  puts $results [format "skew %s %.1f sinks %d unclocked %d earliest %s latest %s" $clock \
    [expr {[lindex $high 0] - [lindex $low 0]}] [dict size $latency($clock)] $unclocked [lindex $low 1] [lindex $high 1]]
  puts $results [format "insertion %s %.1f at %s" $clock {*}$lane_late]
}

foreach {from to pairs} $crossings {
  set worst {}
  set counted 0
  foreach pair $pairs {
    lassign $pair launch capture
    if {![dict exists $latency($from) $launch] || ![dict exists $latency($to) $capture]} continue
    lassign [dict get $latency($from) $launch] early late
    set launch_time [expr {($early + $late) / 2}]
    lassign [dict get $latency($to) $capture] early late
    set difference [expr {abs(($early + $late) / 2 - $launch_time)}]
    incr counted
    if {$worst eq {} || $difference > [lindex $worst 0]} {
      set worst [list $difference $launch $capture]
    }
  }
  if {$worst eq {}} {
    puts $results "crossing $from $to none pairs [llength $pairs]"
    continue
  }
  puts $results [format "crossing %s %s %.1f pairs %d launch %s capture %s" $from $to [lindex $worst 0] $counted \
    [lindex $worst 1] [lindex $worst 2]]
}
puts $results "end"
close $results
