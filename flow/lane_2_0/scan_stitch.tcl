# SCAN CHAINS
# The scan registers are ordered by clock tree, and within a tree in a serpentine over
# the placed rows from the north edge down. Each chain takes an equal share of the
# clk_smp registers first and then its share of the other trees, so every chain begins
# on a clk_smp register and scan_in is timed as a clk_smp input. A DLLx1 lockup latch,
# clocked by the launching register's clock and open while it is low, goes wherever a
# chain passes from one tree to another.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock tree of a clock pin: the port, followed by each clock gate on the way.
proc clock_tree {iterm} {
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
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set tree [linsert $tree 0 [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return [join [linsert $tree 0 "unclocked"] /]
}

set by_tree [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend by_tree [clock_tree [$inst findITerm CLK]] $inst
  }
}
foreach tree [dict keys $by_tree] {
  if {[string match unclocked* $tree]} {
    error "scan registers without a clock port: [llength [dict get $by_tree $tree]]"
  }
}

# SERPENTINE ORDER
set band [expr {int(5.4 * $dbu)}]
set die_top [[$block getDieArea] yMax]
set sample_ordered {}
set other_ordered {}
foreach tree [lsort [dict keys $by_tree]] {
  set keyed {}
  foreach inst [dict get $by_tree $tree] {
    lassign [$inst getLocation] x y
    set row [expr {($die_top - $y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst $tree]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    if {$tree eq "clk_smp"} {
      lappend sample_ordered [lrange $entry 2 3]
    } else {
      lappend other_ordered [lrange $entry 2 3]
    }
  }
}
if {[llength $sample_ordered] < $scan_chain_count} {
  error "only [llength $sample_ordered] scan registers on the clk_smp tree for $scan_chain_count chain heads"
}

# CHAINS
set total [expr {[llength $sample_ordered] + [llength $other_ordered]}]
set lockup [$db findMaster $lockup_master]
set buffer [$db findMaster $scan_out_buffer]
set lockups 0

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set size [expr {($chain + 1) * $total / $scan_chain_count - $chain * $total / $scan_chain_count}]
  set sample_first [expr {$chain * [llength $sample_ordered] / $scan_chain_count}]
  set sample_last [expr {($chain + 1) * [llength $sample_ordered] / $scan_chain_count - 1}]
  set other_first [expr {$chain * $total / $scan_chain_count - $sample_first}]
  set other_last [expr {$other_first + $size - ($sample_last - $sample_first + 1) - 1}]
  set members [concat [lrange $sample_ordered $sample_first $sample_last] \
    [lrange $other_ordered $other_first $other_last]]

  # A chain never ends on the first stage of a synchronizer.
  set last [lindex $members end 0]
  if {[string match $sync_first_stage [$last getName]]} {
    set swap_index -1
    for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
      lassign [lindex $members $i] inst tree
      if {$tree eq [lindex $members end 1] && ![string match $sync_first_stage [$inst getName]]} {
        set swap_index $i
        break
      }
    }
    if {$swap_index < 0} {
      error "scan chain $chain can only end on a synchronizer's first stage"
    }
    set moved [lindex $members $swap_index]
    lset members $swap_index [lindex $members end]
    lset members end $moved
  }

  # Head
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set previous_tree {}
  set previous_inst {}
  foreach member $members {
    lassign $member inst tree
    if {$previous_tree ne {} && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN]]
    set previous_tree $tree
    set previous_inst $inst
  }

  # Tail
  # The tie cell that held scan_out low goes, and a buffer drives the port from the last register.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set connected 0
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        incr connected
      }
    }
    if {$connected == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net
  $driver setLocation {*}[$previous_inst getLocation]
  $driver setPlacementStatus PLACED

  set trees [lsort -unique [lmap member $members {lindex $member 1}]]
  puts [format "scan chain %d: %d registers, %d clock trees (%s)" \
    $chain [llength $members] [llength $trees] [join $trees ", "]]
}
puts "scan chains: $total registers in $scan_chain_count chains, $lockups lockup latches"
