# START LISTS
# The start database is described once, in e0, by two text files: every instance with
# its master, origin, orientation and status, and every net with its sorted terminals.
# Later stages compare the database in hand with them.
proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terminals "PIN/[$bterm getName]"
  }
  return [lsort $terminals]
}

proc write_start_lists {block cells_file nets_file} {
  set file [open $cells_file w]
  foreach inst [$block getInsts] {
    lassign [$inst getOrigin] x y
    puts $file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $file
  set file [open $nets_file w]
  foreach net [$block getNets] {
    puts $file [list [$net getName] [net_terminals $net]]
  }
  close $file
}

proc read_start_cells {cells_file} {
  set cells [dict create]
  set file [open $cells_file]
  while {[gets $file line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $cells
}

proc read_start_nets {nets_file} {
  set nets [dict create]
  set file [open $nets_file]
  while {[gets $file line] >= 0} {
    dict set nets [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $nets
}

# Fill, decoupling and tap cells are no logic. Fill is taken out and put back by the ECO.
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}}]
}

# ECO FIGURES
# Cells added, removed, resized and moved against the start, fill left out on both
# sides. A start cell whose master changed counts as resized, and one whose origin or
# orientation changed as moved.
proc eco_figures {block start_cells} {
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    lassign [$inst getOrigin] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  set removed 0
  dict for {name entry} $start_cells {
    if {![dict exists $present $name] && [lindex $entry 0] ni $::fill_cells} {
      incr removed
    }
  }
  return [dict create cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved]
}

# Nets whose terminals differ from the start, or that reach a cell that was moved.
proc changed_nets {block start_cells start_nets} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set terminals [net_terminals $net]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $terminals} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [dict get $start_cells [$inst getName]] master x y orient
      lassign [$inst getOrigin] now_x now_y
      if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

# CLOCK TREES
# The tree of a clock pin is named by its port and each clock gate on the way, as the
# stitching of release 1.0 names it.
proc clock_tree_name {iterm} {
  set tree {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [join [linsert $tree 0 [$bterm getName]] /]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set tree [linsert $tree 0 [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return unclocked
}

# Nets below a port, through buffers only and never through a clock gate, that reach a
# pin of the given master pattern and pin name. Each entry is the net and the location
# of its driver.
proc buffered_leaf_nets {port_name master_pattern pin_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $master_pattern $master] && [[$iterm getMTerm] getName] eq $pin_name} {
        set is_leaf 1
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
    if {$is_leaf} {
      set driver [clock_net_driver $net]
      if {[string match *BTerm* [$driver getTypeName]]} {
        lassign [$driver getFirstPinLocation] found x y
      } else {
        lassign [[$driver getInst] getLocation] x y
      }
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# SCAN CHAINS
# Scan inputs reached from a net through buffers, inverters and lockup latches.
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    } elseif {[regexp {^(BUF|HB|INV|DLL)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$pin getNet]]
        }
      }
    }
  }
  return $found
}

# The registers of each chain, from scan_in to scan_out.
proc scan_chains {block chain_count} {
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "scan chain $chain forks after [llength $members] registers"
      }
      set inst [[lindex $next 0] getInst]
      if {[llength $members] > 4000} {
        error "scan chain $chain does not end"
      }
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan chain $chain ends on [$inst getName], whose QN is open"
      }
    }
    lappend chains $members
  }
  return $chains
}

# Puts a register into a chain just ahead of a member, whose scan input it takes.
proc insert_before {block register member} {
  set member_si [$member findITerm SI]
  set net [$member_si getNet]
  $member_si disconnect
  [$register findITerm SI] connect $net
  set output [[$register findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$register getName]_scan"]
    [$register findITerm QN] connect $output
  }
  $member_si connect $output
}

# START CELLS LOCKED
# Start cells that keep their master are locked while new cells are legalized. The
# list that comes back sets them free again.
proc lock_start_cells {block start_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Worst setup and hold slack of each scene (ps), and the endpoints under the margins.
proc scene_slacks {scenes hold_margin} {
  set lines {}
  foreach scene $scenes {
    set values {}
    foreach delay {max min} {
      set ends [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set worst {}
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      lappend values [format %.1f $worst]
    }
    set setup_misses [llength [find_timing_paths -scene $scene -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    set hold_misses [llength [find_timing_paths -scene $scene -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin]]
    lappend lines [format "%-9s setup %7s ps (%d ends under 0)  hold %7s ps (%d ends under %s)" \
      $scene [lindex $values 0] $setup_misses [lindex $values 1] $hold_misses $hold_margin]
  }
  return $lines
}

# Setup and hold slack (ps) at each end of the paths from some ports, in each scene.
proc port_path_slacks {ports scenes} {
  set lines {}
  foreach scene $scenes {
    foreach delay {max min} {
      foreach end [find_timing_paths -from [get_ports $ports] -scene $scene -path_delay $delay \
                     -group_path_count 100 -endpoint_path_count 1] {
        lappend lines [format "%-9s %-5s %-40s %7.1f ps" $scene [dict get {max setup min hold} $delay] \
          [get_full_name [get_property $end endpoint]] [get_property $end slack]]
      }
    }
  }
  return $lines
}

# Start cells that a step moved go back to their start places, and their names come back.
proc restore_start_places {block start_cells} {
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    lassign [dict get $start_cells $name] master x y orient
    lassign [$inst getOrigin] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setOrigin $x $y
      lappend restored $name
    }
  }
  return $restored
}
