set stage $::env(TRIAL_STAGE)
set corner [string toupper $::env(TRIAL_CORNER)]
set top_corners $corner
source [file join [file dirname [info script]] libraries.tcl]
set out $::env(TOP_PNR_DIR)

# DESIGN
# One corner a session, so that the divided clocks take that corner's
# latency up to the divider.
read_db $out/$stage.odb
set block [ord::get_db_block]
set tree_built [expr {$stage ne "2_place"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
foreach mode {func shift} {
  define_scene $mode -mode $mode -liberty [dict get $libs_of_corner $corner]
  if {$tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "4_route"} {
  read_spef $out/4_route.spef
} elseif {$stage eq "4_groute"} {
  set_routing_layers -signal M2-M7 -clock M5-M6
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Setup is judged at SS and hold at FF.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

file mkdir $out/reports
set report [open $out/reports/${stage}_trial_[string tolower $corner].rpt w]
puts $report "Trial report of $stage at $corner: $check slack in ps, func mode unless named"
puts $report [expr {$tree_built ? "Clocks propagated through the built tree" : "Ideal clocks"}]
puts $report [dict get {2_place "Wires estimated from placement" 3_cts "Wires estimated from placement"
  4_groute "Wires estimated from global routes" 4_route "Wires extracted from detailed routes"} $stage]
if {!$lane_timed} {
  puts $report "dfe_lane has no timing view: paths into and out of the lanes are not judged"
}

# SUMMARY
puts $report "\nSUMMARY"
foreach mode {func shift} {
  puts $report [format "%-6s setup WNS %9.1f  TNS %11.1f  hold WNS %9.1f  TNS %11.1f" $mode \
    [sta::worst_slack -max -scene $mode] [sta::total_negative_slack -max -scene $mode] \
    [sta::worst_slack -min -scene $mode] [sta::total_negative_slack -min -scene $mode]]
}

proc name_of {pin} {
  return [get_full_name $pin]
}

proc short {text} {
  if {[string length $text] > 48} {
    return "...[string range $text end-44 end]"
  }
  return $text
}

proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc cell_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc master_of {pin} {
  set cell [cell_of $pin]
  if {$cell eq ""} {
    return ""
  }
  return [[[[ord::get_db_block] findInst $cell] getMaster] getName]
}

proc load_count {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# PATH FIGURES
# Each point after the first adds a cell delay when it is a cell's output
# and a wire delay otherwise. Buffers count apart as repeaters. The launch
# clock arrival is not counted.
proc path_figures {path_end} {
  set points [get_property $path_end points]
  set cells 0
  set cell_delay 0.0
  set repeater_delay 0.0
  set wire_delay 0.0
  set fanout 0
  set fanout_pin ""
  set slvt 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      set master [master_of $pin]
      if {![is_port $pin] && [get_property $pin direction] eq "output"} {
        incr cells
        set cell_delay [expr {$cell_delay + $step}]
        if {[regexp {^(BUF|HB)} $master]} {
          set repeater_delay [expr {$repeater_delay + $step}]
        }
        if {[string match *_ASAP7_75t_SL $master]} {
          incr slvt
        }
        set loads [load_count $pin]
        if {$loads > $fanout} {
          set fanout $loads
          set fanout_pin [get_full_name $pin]
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  return [dict create cells $cells cell_delay $cell_delay repeater_delay $repeater_delay wire_delay $wire_delay \
    fanout $fanout fanout_pin $fanout_pin slvt $slvt]
}

# Scan stitching: SI pins, lockup latches and the scan ports
proc is_stitch {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [expr {[string match */SI $end] || [string match scan_lockup_* $start] || [string match scan_lockup_* $end]
    || [regexp {(^|/)scan_(in|out)} $start] || [regexp {(^|/)scan_(in|out)} $end]}]
}

# CLASSES
# Scan stitching, ports, lane pins, SRAMs and clock gates first, by their
# ends. A setup path between two of the top's registers is then fanout-bound
# when one net on it drives 16 pins or more, wire-bound when wires and
# repeaters take 40% of its delay, depth-bound at 10 cells or more, and
# otherwise one for Vt and size. For hold these paths are one class, and so
# is shift mode.
proc path_class {path_end figures check} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[is_stitch $path_end]} {
    return "scan stitching"
  }
  if {[is_port $start]} {
    regexp {^([a-z]+_?[a-z]*)} $start_name -> port
    return "port in ($port)"
  }
  if {[is_port $end]} {
    regexp {^([a-z]+_?[a-z]*)} $end_name -> port
    return "port out ($port)"
  }
  foreach {pattern kind} {{^u_lane\d+/xo_data} "exchange, lane to top" {^u_lane\d+/xi_data} "exchange, top to lane"
      {^u_lane\d+/} "lane pin"} {
    foreach pin [concat [get_property $path_end points]] {
      set name [get_full_name [get_property $pin pin]]
      if {[regexp $pattern $name]} {
        if {$kind eq "lane pin"} {
          regexp {^u_lane\d+/([a-z_]+)} $name -> lane_port
          return "lane pin ($lane_port)"
        }
        return $kind
      }
    }
  }
  if {[string match fakeregfile* [master_of $start]] || [string match fakeregfile* [master_of $end]]} {
    return "SRAM"
  }
  if {[string match ICG* [master_of $end]]} {
    return "clock gate"
  }
  if {$check eq "hold"} {
    return "register to register"
  }
  set total [expr {[dict get $figures cell_delay] + [dict get $figures wire_delay]}]
  set wire [expr {[dict get $figures wire_delay] + [dict get $figures repeater_delay]}]
  if {[dict get $figures fanout] >= 16} {
    return "fanout"
  }
  if {$total > 0 && $wire >= 0.4 * $total} {
    return "wire"
  }
  if {[dict get $figures cells] >= 10} {
    return "logic depth"
  }
  return "Vt and size"
}

# WORST PATH OF EACH CLASS
# The worst path to each endpoint, over every path group of both modes.
set class_paths [dict create]
set class_counts [dict create]
set class_failing [dict create]
foreach mode {func shift} {
  set path_ends [find_timing_paths -path_delay $delay -scenes $mode -group_path_count 3000 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path_end $path_ends {
    set figures [path_figures $path_end]
    set class [expr {$mode eq "shift" ? "shift mode" : [path_class $path_end $figures $check]}]
    set slack [get_property $path_end slack]
    dict incr class_counts $class
    if {$slack < 0} {
      dict incr class_failing $class
    }
    if {![dict exists $class_paths $class] || $slack < [lindex [dict get $class_paths $class] 0]} {
      dict set class_paths $class [list $slack $path_end $figures $mode]
    }
  }
}

puts $report "\nWORST $check PATH OF EACH CLASS"
puts $report [format "%-30s %9s %6s %6s %-48s %-48s %5s %8s %8s %8s %6s %5s" class slack ends failing startpoint \
  endpoint cells "cell ps" "rep ps" "wire ps" fanout SLVT]
set ordered [lsort -command {apply {{a b} {
  upvar class_paths paths
  expr {[lindex [dict get $paths $a] 0] < [lindex [dict get $paths $b] 0] ? -1 : 1}
}}} [dict keys $class_paths]]
foreach class $ordered {
  lassign [dict get $class_paths $class] slack path_end figures mode
  set failing [expr {[dict exists $class_failing $class] ? [dict get $class_failing $class] : 0}]
  puts $report [format "%-30s %9.1f %6d %6d %-48s %-48s %5d %8.1f %8.1f %8.1f %6d %5d" $class $slack \
    [dict get $class_counts $class] $failing [short [get_full_name [get_property $path_end startpoint]]] \
    [short [get_full_name [get_property $path_end endpoint]]] [dict get $figures cells] [dict get $figures cell_delay] \
    [dict get $figures repeater_delay] [dict get $figures wire_delay] [dict get $figures fanout] [dict get $figures slvt]]
  puts [format "TRIAL %s %s %s: %.1f ps at %s" $stage $corner $class $slack \
    [get_full_name [get_property $path_end endpoint]]]
}

# CLOCK PAIRS
# Every ordered pair of the functional clocks, with the distance between the
# launch and capture edges that the worst path of the pair is timed over.
# Port paths have their own table below, and scan stitching, which func mode
# times too, is listed apart. The launch clock path starts at its port a
# driver's delay after the edge, and every edge of clk_smp, clk_h and clk_q
# lies on a grid of half the clk_smp period (clk_cfg on 2,500 ps), so the
# launch edge is that arrival rounded to the grid.
proc edge_distance {path_end delay launch} {
  with_output_to_variable text [list report_checks -from [get_property $path_end startpoint] \
    -to [get_property $path_end endpoint] -path_delay $delay -scenes func -format json]
  if {![regexp {"source_clock_path": \[\s*\{[^\}]*?"arrival": ([-0-9.e+]+)} $text -> head]} {
    error "no launch clock path to [get_full_name [get_property $path_end endpoint]]"
  }
  set grid [expr {$launch eq "clk_cfg" ? 2500.0 : [get_property [get_clocks clk_smp] period] / 2.0}]
  set edge [expr {$grid * round($head * 1e12 / $grid)}]
  return [expr {[$path_end target_clk_time] * 1e12 - $edge}]
}

proc pair_line {launch capture path_end delay} {
  if {[$path_end is_path_delay]} {
    set distance "max delay"
  } else {
    set distance [format %.1f [edge_distance $path_end $delay $launch]]
  }
  return [format "%-8s %-8s %9s %9.1f %-48s %-48s" $launch $capture $distance [get_property $path_end slack] \
    [short [get_full_name [get_property $path_end startpoint]]] [short [get_full_name [get_property $path_end endpoint]]]]
}

set functional_lines {}
set stitch_lines {}
set clocks {clk_smp clk_h clk_q clk_cfg}
foreach launch $clocks {
  foreach capture $clocks {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
      -scenes func -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    set functional {}
    set stitch {}
    foreach path_end $paths {
      if {[is_port [get_property $path_end startpoint]] || [is_port [get_property $path_end endpoint]]} {
        continue
      }
      if {[is_stitch $path_end]} {
        if {$stitch eq {}} {
          set stitch $path_end
        }
      } elseif {$functional eq {}} {
        set functional $path_end
      }
    }
    if {$functional ne {}} {
      set line [pair_line $launch $capture $functional $delay]
      lappend functional_lines $line
      puts "TRIAL $stage $corner pair $line"
    }
    if {$stitch ne {}} {
      set line [pair_line $launch $capture $stitch $delay]
      lappend stitch_lines $line
      puts "TRIAL $stage $corner stitch pair $line"
    }
  }
}
set header [format "%-8s %-8s %9s %9s %-48s %-48s" launch capture "edges ps" slack startpoint endpoint]
puts $report "\nCLOCK PAIRS ($check), register and lane pin paths"
puts $report $header
puts $report [join $functional_lines \n]
puts $report "\nCLOCK PAIRS ($check), scan stitching in func mode"
puts $report $header
puts $report [join $stitch_lines \n]

# PORT AND HOP PATHS
# Each budget inside the top is the period less the outside delay and the
# setup uncertainty of 3%, and the path uses that budget less its slack.
set period [get_property [get_clocks clk_smp] period]
set uncertainty [expr {0.03 * $period}]
set groups [list \
  "ADC capture" [list -from [get_ports {adc_valid adc_data*}]] [expr {$period - 450 - $uncertainty}] \
  "rst_n" [list -from [get_ports rst_n]] [expr {$period - 450 - $uncertainty}] \
  "output" [list -to [get_ports {out_valid out_data*}]] [expr {$period - 500 - $uncertainty}] \
  "exchange, lane to top" [list -through [get_pins u_lane*/xo_data*]] {} \
  "exchange, top to lane" [list -to [get_pins u_lane*/xi_data*]] {} \
  "lane result to output register" [list -through [get_pins u_lane*/dout*]] {} \
  "register bus to lanes" [list -to [get_pins u_lane*/reg_*]] {} \
  "register bus from lanes" [list -through [get_pins {u_lane*/reg_ack u_lane*/reg_rdata*}]] {}]
puts $report "\nPORT AND HOP PATHS ($check)"
puts $report [format "%-32s %9s %9s %9s %-48s %-48s" path budget used slack startpoint endpoint]
foreach {name arguments budget} $groups {
  set paths [find_timing_paths {*}$arguments -path_delay $delay -scenes func -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-32s no path" $name]
    continue
  }
  set path_end [lindex $paths 0]
  set slack [get_property $path_end slack]
  if {$budget eq "" || $check eq "hold"} {
    set budget_text -
    set used -
  } else {
    set budget_text [format %.1f $budget]
    set used [format %.1f [expr {$budget - $slack}]]
  }
  puts $report [format "%-32s %9s %9s %9.1f %-48s %-48s" $name $budget_text $used $slack \
    [short [get_full_name [get_property $path_end startpoint]]] [short [get_full_name [get_property $path_end endpoint]]]]
  puts [format "TRIAL %s %s %s: %.1f ps at %s" $stage $corner $name $slack \
    [get_full_name [get_property $path_end endpoint]]]
}

# CELLS
# The top's own cells, without lanes, SRAMs and tap cells
set counts [dict create L 0 R 0 SL 0 other 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
puts $report "\nCELLS"
puts $report [format "%d cells, %.1f um2: LVT %d, RVT %d, SLVT %d (%.1f%%), other %d" $cells $area \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
  [dict get $counts other]]
puts [format "TRIAL %s %s cells: %d, SLVT %.1f%%" $stage $corner $cells [expr {100.0 * [dict get $counts SL] / $cells}]]

# POWER
# Vectorless, with the default input activity, at this corner. The SRAMs
# and lanes count only by their Liberty.
puts $report "\nPOWER (func, default activity, $corner)"
close $report
report_power -scene func >> $out/reports/${stage}_trial_[string tolower $corner].rpt

# WORST PATHS IN FULL
set report_file $out/reports/${stage}_trial_[string tolower $corner].rpt
foreach class $ordered {
  lassign [dict get $class_paths $class] slack path_end figures mode
  set file [open $report_file a]
  puts $file "\nWORST PATH: $class ($mode)"
  close $file
  report_checks -path_delay $delay -scenes $mode -from [get_property $path_end startpoint] \
    -to [get_property $path_end endpoint] -fields {slew cap fanout} -digits 1 >> $report_file
}

foreach mode {func shift} {
  puts [format "TRIAL %s %s %s: setup %.1f ps, hold %.1f ps" $stage $corner $mode \
    [sta::worst_slack -max -scene $mode] [sta::worst_slack -min -scene $mode]]
}
