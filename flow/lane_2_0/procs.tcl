# Supply strap spans {low high} on a horizontal layer, in database units, with the two
# straps of a pair merged.
proc supply_spans {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 -unique $spans] {
    lassign $span low high
    if {$merged ne {} && $low - [lindex $merged end 1] < 2 * [$block getDefUnits]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Driver of a net: the output pin of an instance, or the input port.
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  error "net [$net getName] has no driver"
}

# Nets at and below a clock net, through buffers, that reach register clock pins.
proc clock_leaf_nets {net register_clock_pins} {
  set leaves {}
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {"[$inst getName]/[[$iterm getMTerm] getName]" in $register_clock_pins} {
      set is_leaf 1
      continue
    }
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $outputs] == 1 && [[$inst getMaster] getName] in [concat $::clock_buffers $::clock_root_buffer]} {
      set below [[lindex $outputs 0] getNet]
      if {$below ne "NULL"} {
        lappend leaves {*}[clock_leaf_nets $below $register_clock_pins]
      }
    }
  }
  if {$is_leaf} {
    lappend leaves $net
  }
  return $leaves
}

# Buffers between a clock port and its tree, one at a time, until the mean latency of
# the clock's registers in the scene is within half a buffer of the target (ps). The
# buffer next to the port then takes whichever cell of the trim list brings the latency
# nearest the target, since one buffer is a step of about 24 ps.
proc pad_clock_root {clock target scene buffer trim_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] found port_x port_y
  set latency [mean_clock_arrival $clock $scene]
  set start $latency
  set step 0.0
  set added {}
  while {$latency + $step / 2 < $target} {
    set location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) - 1.0 - 0.5 * [llength $added]}]]
    lappend added [get_full_name [insert_buffer -net [[$port getNet] getName] -buffer_cell $buffer \
      -location $location -buffer_name ${clock}_delay -net_name ${clock}_delay]]
    estimate_parasitics -placement
    set previous $latency
    set latency [mean_clock_arrival $clock $scene]
    set step [expr {$latency - $previous}]
    if {[llength $added] > 40} {
      error "$clock: 40 delay buffers bring its latency only to $latency ps"
    }
  }

  if {$added ne {}} {
    set first [lindex $added end]
    set best_cell $buffer
    set best $latency
    foreach cell $trim_cells {
      replace_cell $first $cell
      set value [mean_clock_arrival $clock $scene]
      if {abs($value - $target) < abs($best - $target)} {
        set best_cell $cell
        set best $value
      }
    }
    replace_cell $first $best_cell
    set latency [mean_clock_arrival $clock $scene]
  }
  puts [format "insertion %s: %.1f ps from the tree, %.1f ps with %d delay buffers, target %.0f ps" \
    $clock $start $latency [llength $added] $target]
}

# Extraction of the routed wires with the platform's rules, read back for every corner.
proc extract_lane_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Endpoints that miss setup, endpoints whose hold slack is under the margin (ps), and
# pins over a slew, capacitance or fanout limit, over every scene.
proc violation_counts {hold_margin} {
  set setup 0
  set hold 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr setup
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    incr hold
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  return [dict create setup $setup hold $hold limits $limits]
}

# Violations in a report of the detailed router's checks, one marker each.
proc drc_marker_count {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}
