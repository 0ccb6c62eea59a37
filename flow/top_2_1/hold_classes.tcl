set top_corners FF
source [file join [file dirname [info script]] libraries.tcl]

# DESIGN
# The final database of the layout given, which may be the 2.0 top's for
# its counts beside. With its parasitics given, each class is also held to
# its floor, at FF, where hold binds, in both modes.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set floors [info exists ::env(HOLD_SPEF)]
if {$floors} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(TOP_SDC_FUNC)
  read_sdc -mode shift $::env(TOP_SDC_SHIFT)
  foreach mode {func shift} {
    define_scene $mode -mode $mode -liberty [dict get $libs_of_corner FF]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(HOLD_SPEF)
  read_sdc -mode func $::env(TOP_SDC_FUNC)
  read_sdc -mode shift $::env(TOP_SDC_SHIFT)
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# CLASSES
# A hold cell belongs to the class of the first endpoint pattern, in this
# order, that its fanout reaches. Functional classes come before scan, so a
# cell on a net that feeds both D and SI counts where the function needs it.
set classes {
  "snapshot, stage_data to s_i and s_q" {^u_corr_engine\.s_[iq]\[\d+\]\S*/D$}
  "ADC capture"                         {^u_adc_capture\.\S*/D$}
  "cfg_bridge"                          {^u_cfg_bridge\.\S*/D$}
  "register files"                      {^u_corr_engine\.g_ram\S*u_sram/}
  "lane pins"                           {^u_lane\d/(?!scan_in)}
  "scan inputs"                         {(/SI$|^u_lane\d/scan_in)}
  "other"                               {.}
}

proc endpoint_class {names} {
  foreach {class pattern} $::classes {
    foreach name $names {
      if {[regexp $pattern $name]} {
        return $class
      }
    }
  }
  return other
}

set count [dict create]
set ends [dict create]
foreach {class pattern} $classes {
  dict set count $class 0
  dict set ends $class {}
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set names [lmap pin [get_fanout -from $output -endpoints_only -flat] {get_full_name $pin}]
  set class [endpoint_class $names]
  dict incr count $class
  dict set ends $class [concat [dict get $ends $class] $names]
  incr total
}

# TERMS OF ONE HOLD PATH
# From the expanded report of the earliest path to a pin: the launch clock
# at its register (early, derated) and the capture clock at its register
# (late, derated), each also where the two clock paths part, the
# clock-to-output, the data delay without the hold cells on it, and the
# pessimism credit, library hold time and uncertainty. A port's launch is
# the reference register of its input delay, with no clock-to-output.
proc hold_terms {pin scene} {
  with_output_to_variable text [list report_checks -path_delay min -to $pin -scene $scene \
    -format full_clock_expanded -digits 2]
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    return {}
  }
  set part launch
  set launch ""
  set capture ""
  set last_time ""
  set launch_pins [dict create]
  set split_early 0.0
  set split_late 0.0
  set clock_to_q ""
  set hold_delay 0.0
  set arrival ""
  set credit 0.0
  set hold_time 0.0
  set uncertainty 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> arrival]} {
      set part capture
      continue
    }
    if {[string match "*data required time*" $line]} {
      break
    }
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(?:[\^v]\s+)?(\S+)(.*)$} $line -> delay time point rest]} {
      continue
    }
    if {$part eq "launch"} {
      if {$launch eq ""} {
        if {[string match "*external delay*" "$point$rest"]} {
          set launch $last_time
          set clock_to_q 0.0
        } elseif {[string first "$start/" $point] == 0} {
          set launch $time
        } else {
          dict set launch_pins $point $time
          set last_time $time
        }
      } elseif {$clock_to_q eq "" && [string first "$start/" $point] == 0} {
        set clock_to_q $delay
      } elseif {[string match hold* $point]} {
        set hold_delay [expr {$hold_delay + $delay}]
      }
    } else {
      if {$capture eq ""} {
        if {[string first "$end/" $point] == 0} {
          set capture $time
        } elseif {[dict exists $launch_pins $point]} {
          set split_early [dict get $launch_pins $point]
          set split_late $time
        }
      } elseif {$point eq "clock" && [string match "*reconvergence*" $rest]} {
        set credit $delay
      } elseif {$point eq "library" && [string match "*hold*" $rest]} {
        set hold_time $delay
      } elseif {$point eq "clock" && [string match "*uncertainty*" $rest]} {
        set uncertainty $delay
      }
    }
  }
  if {$launch eq "" || $capture eq "" || $arrival eq "" || $clock_to_q eq ""} {
    return {}
  }
  set data [expr {$arrival - $launch - $clock_to_q - $hold_delay}]
  return [list $launch $split_early $clock_to_q $data $hold_delay $capture $split_late $credit $hold_time $uncertainty]
}

# FLOOR OF EACH ENDPOINT
# The hold delay that a path needs without its hold cells is the capture
# clock (late) with the pessimism credit, hold time and uncertainty, less
# the launch clock (early), clock-to-output and data delay. The nominal lag
# is the difference of the two unshared clock paths with their 5% derates
# taken off, and it is what a clock alignment can take out. The floor is the
# need less that lag where it is positive: what the derates on the unshared
# paths and the uncertainty leave against the hold time, clock-to-output
# and data delay. A hold cell at FF gives about 10 ps.
set cell_ps 10.0
proc endpoint_needs {pin} {
  set need ""
  set floor ""
  foreach mode {func shift} {
    set terms [hold_terms $pin $mode]
    if {$terms eq {}} {
      continue
    }
    lassign $terms launch split_early clock_to_q data hold_delay capture split_late credit hold_time uncertainty
    set lag [expr {($capture - $split_late) / 1.05 - ($launch - $split_early) / 0.95}]
    set now [expr {$capture + $credit + $hold_time + $uncertainty - $launch - $clock_to_q - $data}]
    set left [expr {$lag > 0 ? $now - $lag : $now}]
    if {$need eq "" || $now > $need} {
      set need $now
    }
    if {$floor eq "" || $left > $floor} {
      set floor $left
    }
  }
  return [list $need $floor]
}

# REPORT
set report [open $::env(HOLD_REPORT) w]
if {$floors} {
  puts $report [format "%-38s %8s %10s %10s %10s" class cells endpoints "need" floor]
} else {
  puts $report [format "%-38s %8s %10s" class cells endpoints]
}
foreach {class pattern} $classes {
  set endpoints [lsort -unique [dict get $ends $class]]
  if {$floors} {
    set need_cells 0
    set floor_cells 0
    foreach name $endpoints {
      if {[regexp $pattern $name]} {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
          set object [get_ports -quiet $name]
        }
        lassign [endpoint_needs $object] need floor
        if {$need ne "" && $need > 0} {
          incr need_cells [expr {int(ceil($need / $cell_ps))}]
        }
        if {$floor ne "" && $floor > 0} {
          incr floor_cells [expr {int(ceil($floor / $cell_ps))}]
        }
      }
    }
    puts $report [format "%-38s %8d %10d %10d %10d" $class [dict get $count $class] [llength $endpoints] \
      $need_cells $floor_cells]
    puts [format "HOLD %s: %d cells on %d endpoints, need %d, floor %d" $class [dict get $count $class] \
      [llength $endpoints] $need_cells $floor_cells]
  } else {
    puts $report [format "%-38s %8d %10d" $class [dict get $count $class] [llength $endpoints]]
    puts [format "HOLD %s: %d cells on %d endpoints" $class [dict get $count $class] [llength $endpoints]]
  }
}
puts $report [format "%-38s %8d" "all hold cells" $total]
puts [format "HOLD all: %d cells" $total]
close $report
