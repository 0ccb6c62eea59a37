# SCAN CHAINS
# Chain j enters lane j/2 at its chain 2(j mod 2), passes its chain
# 2(j mod 2)+1, which the RTL already joins, and then a segment of top
# registers near that lane before it leaves on scan_out[j]. The segment goes
# in between the lane's scan_out pin and the top's scan_out port.
set lockup_master DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set sync_first_stage {u_cfg_bridge.*stage1*}
set chain_count 16

set db [ord::get_db]
set block [ord::get_db_block]

# Clock tree of a clock pin: the root multiplexer of its clock, then each
# clock gate on the way, found by walking back through buffers.
proc clock_tree {iterm} {
  set tree {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set tree [linsert $tree 0 [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      return [join [linsert $tree 0 [$inst getName]] /]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock root multiplexer found behind [[$iterm getInst] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers in nearest-neighbor order from a start point
proc nearest_order {start insts} {
  lassign $start x y
  set left $insts
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance {}
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [center [lindex $left $i]] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    lassign [center $inst] x y
    set left [lreplace $left $best $best]
  }
  return $ordered
}

proc split_sorted {items index parts} {
  set sorted [lsort -integer -index $index $items]
  set total [llength $sorted]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $sorted [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
  }
  return $pieces
}

# CLOCK TREE ORDER
# At 0.908 ns the clk_cfg edges come within 4 ps of some clk_smp and clk_h
# edges, and func mode times the stitching too. A clk_cfg group therefore
# follows the clk_smp group and comes right before a clk_q group, the two
# pairs that the crossing bound covers. The rest keep the name order.
proc tree_order {trees chain} {
  set rank [dict create u_smp_mux 0 u_cfg_mux 1 u_q_mux 2 u_h_mux 3]
  set keyed {}
  foreach tree $trees {
    if {![regexp {^u_clk_rst\.(u_[a-z]+_mux)\.} $tree -> mux] || ![dict exists $rank $mux]} {
      error "chain $chain: clock tree $tree has no known root multiplexer"
    }
    lappend keyed [list [dict get $rank $mux] $tree]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 1}]
  set cfg [lsearch -regexp $ordered {u_cfg_mux}]
  if {$cfg >= 0 && ![string match *u_q_mux* [lindex $ordered [expr {$cfg + 1}]]]} {
    error "chain $chain: its clk_cfg registers have no clk_q registers to follow"
  }
  return $ordered
}

# LANES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfe_lane" && [regexp {(\d+)$} [$inst getName] -> lane]} {
    set lane_inst($lane) $inst
  }
}
if {[array size lane_inst] != 8} {
  error "expected 8 lanes, found [array size lane_inst]"
}

# TOP REGISTERS BY PLACE
# Columns split the registers into four equal groups from west to east, the
# south half of a column goes to its south lane and the north half to its
# north lane, and each lane's share splits west and east into its two
# segments. Column c holds lanes c and 7-c.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list $inst {*}[center $inst]]
  }
}
set columns [split_sorted $registers 1 4]
for {set column 0} {$column < 4} {incr column} {
  lassign [split_sorted [lindex $columns $column] 2 2] south north
  foreach lane [list $column [expr {7 - $column}]] share [list $south $north] {
    lassign [split_sorted $share 1 2] west east
    set segment([expr {2 * $lane}]) [lmap entry $west {lindex $entry 0}]
    set segment([expr {2 * $lane + 1}]) [lmap entry $east {lindex $entry 0}]
  }
}

# A segment with clk_cfg registers needs a clk_q register to follow them.
# With the correlation engine at the east end, a west segment can have
# none, and it then takes the nearest one from a segment that keeps others.
proc is_tree_of {inst mux} {
  return [string match *$mux* [clock_tree [$inst findITerm CLK]]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cfg_regs [lmap inst $segment($chain) {expr {[is_tree_of $inst u_cfg_mux] ? $inst : [continue]}}]
  if {[llength $cfg_regs] == 0} {
    continue
  }
  set has_q 0
  foreach inst $segment($chain) {
    if {[is_tree_of $inst u_q_mux]} {
      set has_q 1
      break
    }
  }
  if {$has_q} {
    continue
  }
  lassign [center [lindex $cfg_regs 0]] x y
  set best {}
  for {set other 0} {$other < $chain_count} {incr other} {
    if {$other == $chain} {
      continue
    }
    set q_regs [lmap inst $segment($other) {expr {[is_tree_of $inst u_q_mux] ? $inst : [continue]}}]
    if {[llength $q_regs] < 2} {
      continue
    }
    foreach inst $q_regs {
      if {[string match $::sync_first_stage [$inst getName]]} {
        continue
      }
      lassign [center $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq {} || $distance < [lindex $best 2]} {
        set best [list $inst $other $distance]
      }
    }
  }
  if {$best eq {}} {
    error "chain $chain: no clk_q register can follow its clk_cfg registers"
  }
  lassign $best inst other distance
  set index [lsearch -exact $segment($other) $inst]
  set segment($other) [lreplace $segment($other) $index $index]
  lappend segment($chain) $inst
  puts [format "SCAN: chain %d takes %s from chain %d to follow its clk_cfg registers" $chain [$inst getName] $other]
}

# CHAINS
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

proc add_lockup {block master name data clock location} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set lane [expr {$chain / 2}]
  set lane_chain [expr {2 * ($chain % 2) + 1}]
  set lane_out [$lane_inst($lane) findITerm "scan_out\[$lane_chain\]"]
  set port_net [$lane_out getNet]
  if {$port_net eq "NULL"} {
    error "u_lane$lane/scan_out\[$lane_chain\] drives nothing"
  }
  set pin_box [$lane_out getBBox]
  set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

  # Registers grouped by clock tree, each group in nearest-neighbor order
  set by_tree [dict create]
  foreach inst $segment($chain) {
    dict lappend by_tree [clock_tree [$inst findITerm CLK]] $inst
  }
  set members {}
  set point $start
  foreach tree [tree_order [dict keys $by_tree] $chain] {
    set ordered [nearest_order $point [dict get $by_tree $tree]]
    foreach inst $ordered {
      lappend members [list $inst $tree]
    }
    set point [center [lindex $ordered end]]
  }

  # A chain never ends on the first stage of a synchronizer.
  if {[string match $sync_first_stage [[lindex $members end 0] getName]]} {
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

  # Head: the lane's chain output leaves the port and feeds a lockup latch
  # beside the lane pin, on the lane's clock of that chain, since the segment
  # is on a top tree.
  $lane_out disconnect
  set net [odb::dbNet_create $block "scan_segment_${chain}_in"]
  $lane_out connect $net
  set lane_clock {}
  foreach edge [get_timing_edges -to [get_pins "u_lane$lane/scan_out\[$lane_chain\]"]] {
    lappend lane_clock [get_name [get_property $edge from_pin]]
  }
  set lane_clock [lsort -unique $lane_clock]
  if {[llength $lane_clock] != 1} {
    error "u_lane$lane/scan_out\[$lane_chain\] has no single clock in the lane's view: $lane_clock"
  }
  set clock_net [[$lane_inst($lane) findITerm $lane_clock] getNet]
  set net [add_lockup $block $lockup "scan_lockup_lane_$chain" $net $clock_net $start]
  incr lockups

  set previous_tree {}
  set previous_inst {}
  foreach member $members {
    lassign $member inst tree
    if {$previous_tree ne {} && $tree ne $previous_tree} {
      set net [add_lockup $block $lockup "scan_lockup_${chain}_$lockups" $net \
        [[$previous_inst findITerm CLK] getNet] [$previous_inst getLocation]]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN]]
    set previous_tree $tree
    set previous_inst $inst
  }

  # Tail: a buffer from the last register drives what the lane pin drove.
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net
  $driver setLocation {*}[$previous_inst getLocation]
  $driver setPlacementStatus PLACED

  set trees [lsort -unique [lmap member $members {lindex $member 1}]]
  puts [format "SCAN: chain %d after u_lane%d/scan_out\[%d\] (%s): %d top registers, %d clock trees (%s)" \
    $chain $lane $lane_chain $lane_clock [llength $members] [llength $trees] [join $trees ", "]]
}
puts "SCAN: [llength $registers] top registers in $chain_count segments, $lockups lockup latches"
