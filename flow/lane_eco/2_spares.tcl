source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
source $::env(LANE_ECO_FLOW)/eco_procs.tcl
set out $::env(LANE_ECO_DIR)
set_thread_count $::env(LANE_ECO_THREADS)

read_db $::env(LANE_ECO_LOGIC_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_cells [read_start_cells $out/e0_start.cells]

# The fill goes back in the final stage, after the new cells have their places.
remove_fillers

# TREES AND SCAN ENABLE
set leaves [dict create]
foreach clock {clk_smp clk_h clk_q} {
  dict set leaves $clock [buffered_leaf_nets $clock SDFH* CLK]
}
set enable_leaves [buffered_leaf_nets scan_en SDFH* SE]
set scan_enable_nets [lmap leaf $enable_leaves {lindex $leaf 0}]

# NEW REGISTERS
# Every scan register without a scan input is new. Its clock must be a leaf net of an
# ungated tree and its scan enable a net of the scan_en tree.
set new_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new_registers $inst
  }
}
set faults {}
foreach inst $new_registers {
  set tree [clock_tree_name [$inst findITerm CLK]]
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $tree] || $clock_net ni [lmap leaf [dict get $leaves $tree] {lindex $leaf 0}]} {
    lappend faults "[$inst getName] is clocked from $tree, not from a leaf net of an ungated tree"
  }
  if {[[$inst findITerm SE] getNet] ni $scan_enable_nets} {
    lappend faults "[$inst getName] has its SE off the scan_en tree"
  }
}
if {$faults ne {}} {
  error "new registers: [join [lrange $faults 0 9] {; }]"
}
puts "new registers from the logic stage: [llength $new_registers]"

# SPARE GRID
# One group of spare cells at every grid point whose cells clear the SRAM and its halo.
# The kit has no two-input multiplexer, so AO22 stands in for it, with the group's
# inverter for the select.
set spare_vt [lindex $vt_tags 0]
set spare_grid {5 8}                    ;# columns and rows over the core
set spare_kinds {
  nand2 NAND2x1 nor2 NOR2x1 inv INVx1 buf BUFx2 aoi21 AOI21x1 oai21 OAI21x1
  xor2 XOR2x1 mux2 AO22x1 flop SDFHx1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_$spare_vt]

set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set group_width 0
foreach {kind base} $spare_kinds {
  incr group_width [[$db findMaster ${base}_ASAP7_75t_$spare_vt] getWidth]
}
incr group_width [$tie_master getWidth]

lassign $spare_grid columns rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
set pitch_x [expr {$step_x / double($dbu)}]
set pitch_y [expr {$step_y / double($dbu)}]
set spare_registers {}
set groups 0
set spare_count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $column * $step_x + $step_x / 2 - $group_width / 2}]
    set y [expr {[$core yMin] + $row * $step_y + $step_y / 2}]
    set clear 1
    foreach box $keepouts {
      lassign $box low_x low_y high_x high_y
      if {$x < $high_x && $x + $group_width > $low_x && $y < $high_y && $y + $row_height > $low_y} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    set prefix spare_${row}_$column
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set at [expr {$x + [$tie_master getWidth]}]
    foreach {kind base} $spare_kinds {
      set master [$db findMaster ${base}_ASAP7_75t_$spare_vt]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setLocation $at $y
      $inst setPlacementStatus PLACED
      incr at [$master getWidth]
      incr spare_count
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect [nearest_leaf $enable_leaves $x $y]
        [$inst findITerm CLK] connect [nearest_leaf [dict get $leaves clk_smp] $x $y]
        lappend spare_registers $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    incr groups
  }
}
set logic 0
dict for {name entry} $start_cells {
  if {[lindex $entry 0] ni $fill_cells && ![string match TAPCELL* [lindex $entry 0]] && [lindex $entry 0] ne $sram_master} {
    incr logic
  }
}
set share [expr {100.0 * ($spare_count + $groups) / $logic}]
puts [format "spares: %d groups on a %.3f x %.3f um grid, %d cells and %d tie cells, %.2f%% of %d start logic cells" \
  $groups $pitch_x $pitch_y $spare_count $groups $share $logic]
if {$share < 1.5 || $share > 2.5} {
  error "spare cells make [format %.2f $share]% of the lane's cells, not about 2%"
}

# CHAIN HEADS
# A chain that begins on a clk_h or clk_q register gets a spare clk_smp register ahead
# of it, with a lockup latch clocked like that register in between.
set lockup [$db findMaster $lockup_master]
set chains [scan_chains $block $scan_chain_count]
set lengths_before [lmap members $chains {llength $members}]
set heads 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set head [lindex $chains $chain 0]
  set tree [clock_tree_name [$head findITerm CLK]]
  if {$tree eq "clk_smp"} {
    continue
  }
  lassign [$head getLocation] x y
  set prefix spare_head_$chain
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set register [odb::dbInst_create $block $flop_master $prefix]
  [$register findITerm D] connect $tie_net
  [$register findITerm SE] connect [nearest_leaf $enable_leaves $x $y]
  [$register findITerm CLK] connect [nearest_leaf [dict get $leaves clk_smp] $x $y]
  set latch [odb::dbInst_create $block $lockup scan_lockup_head_$chain]
  [$latch findITerm CLK] connect [[$register findITerm CLK] getNet]

  set head_si [$head findITerm SI]
  set net [$head_si getNet]
  $head_si disconnect
  [$register findITerm SI] connect $net
  set net [odb::dbNet_create $block ${prefix}_scan]
  [$register findITerm QN] connect $net
  [$latch findITerm D] connect $net
  set net [odb::dbNet_create $block scan_lockup_head_${chain}_q]
  [$latch findITerm Q] connect $net
  $head_si connect $net

  set at $x
  foreach inst [list $tie $register $latch] {
    $inst setLocation $at $y
    $inst setPlacementStatus PLACED
    incr at [[$inst getMaster] getWidth]
  }
  puts "chain $chain: head [$head getName] is on $tree, spare register $prefix and lockup latch put ahead"
  incr heads
}

# LEAF LOADS
# New registers join the leaf nearest them, and a cluster of them (the monitor's 32-bit
# count, say) overloads that leaf past the clock slew limit. Where a leaf has more than
# two new sinks, all of its new sinks move to new buffers of the leaf's own master, fed
# from the same parent net, so the start sinks see the load they had in release 1.0.
set leaf_new_limit 2
set leaf_group_size 24
set clock_buffers_added 0
foreach clock {clk_smp clk_q clk_h} {
  foreach leaf [buffered_leaf_nets $clock SDFH* CLK] {
    set net [lindex $leaf 0]
    set new_sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $start_cells [[$iterm getInst] getName]]} {
        lappend new_sinks $iterm
      }
    }
    if {[llength $new_sinks] <= $leaf_new_limit} {
      continue
    }
    set driver [clock_net_driver $net]
    if {[string match *BTerm* [$driver getTypeName]]} {
      error "leaf net [$net getName] of $clock is driven by its port"
    }
    set driver_inst [$driver getInst]
    set parent {}
    foreach pin [$driver_inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set parent [$pin getNet]
      }
    }
    set keyed [lmap iterm $new_sinks {concat [[$iterm getInst] getLocation] [list $iterm]}]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set groups [expr {([llength $keyed] + $leaf_group_size - 1) / $leaf_group_size}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * [llength $keyed] / $groups}] \
        [expr {($group + 1) * [llength $keyed] / $groups - 1}]]
      set name eco_clock_$clock_buffers_added
      set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
      set buffer_net [odb::dbNet_create $block ${name}_leaf]
      $buffer_net setSigType CLOCK
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
          $pin connect $parent
        } elseif {[$pin isOutputSignal]} {
          $pin connect $buffer_net
        }
      }
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $buffer_net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      puts "leaf [$net getName]: [llength $members] new sinks moved to $name"
      incr clock_buffers_added
    }
  }
}
puts "leaf loads: $clock_buffers_added clock buffers added for new sinks"

# STITCHING
# Each new register goes just ahead of the nearest chain register of its own tree, so
# no chain passes between trees anywhere new. The chains are filled to one length.
# Registers of the divided clocks go first, since fewer chains have their trees. A
# chain whose only clk_smp register is its new head then takes the clk_smp registers
# nearest that head, and the rest go to the nearest chain within one register of the shortest.
set chains [scan_chains $block $scan_chain_count]
set member_tree [dict create]
foreach members $chains {
  foreach inst $members {
    dict set member_tree [$inst getName] [clock_tree_name [$inst findITerm CLK]]
  }
}
set to_stitch [concat $new_registers $spare_registers]
set total [expr {[llength $to_stitch] + [::tcl::mathop::+ {*}[lmap members $chains {llength $members}]]}]
set target [expr {($total + $scan_chain_count - 1) / $scan_chain_count}]

proc nearest_member {chains member_tree inst tree allowed} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach chain $allowed {
    foreach member [lindex $chains $chain] {
      if {[dict get $member_tree [$member getName]] ne $tree} {
        continue
      }
      lassign [$member getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $chain $member $distance]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc stitch {inst chain member} {
  upvar chains chains member_tree member_tree block block
  insert_before $block $inst $member
  set members [lindex $chains $chain]
  set index [lsearch -exact $members $member]
  lset chains $chain [linsert $members $index $inst]
  dict set member_tree [$inst getName] [clock_tree_name [$inst findITerm CLK]]
}

proc chains_with_room {chains target} {
  set allowed {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[llength [lindex $chains $chain]] < $target} {
      lappend allowed $chain
    }
  }
  return $allowed
}

set all_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend all_chains $chain
}
set divided {}
set sampled {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $to_stitch] {
  if {[clock_tree_name [$inst findITerm CLK]] eq "clk_smp"} {
    lappend sampled $inst
  } else {
    lappend divided $inst
  }
}

foreach inst $divided {
  set tree [clock_tree_name [$inst findITerm CLK]]
  set choice [nearest_member $chains $member_tree $inst $tree [chains_with_room $chains $target]]
  if {$choice eq {}} {
    set choice [nearest_member $chains $member_tree $inst $tree $all_chains]
  }
  if {$choice eq {}} {
    error "no chain has a register of tree $tree for [$inst getName]"
  }
  stitch $inst [lindex $choice 0] [lindex $choice 1]
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set sampled_members [lmap member [lindex $chains $chain] {
    expr {[dict get $member_tree [$member getName]] eq "clk_smp" ? $member : [continue]}}]
  if {[llength $sampled_members] != 1} {
    continue
  }
  while {[llength [lindex $chains $chain]] < $target && $sampled ne {}} {
    set best {}
    foreach inst $sampled {
      set choice [nearest_member $chains $member_tree $inst clk_smp [list $chain]]
      if {$best eq {} || [lindex $choice 2] < [lindex $best 2]} {
        set best [concat $choice [list $inst]]
      }
    }
    lassign $best chosen_chain member distance inst
    stitch $inst $chain $member
    set sampled [lsearch -all -inline -not -exact $sampled $inst]
  }
}

foreach inst $sampled {
  set shortest [::tcl::mathfunc::min {*}[lmap members $chains {llength $members}]]
  set choice [nearest_member $chains $member_tree $inst clk_smp [chains_with_room $chains [expr {$shortest + 2}]]]
  if {$choice eq {}} {
    set choice [nearest_member $chains $member_tree $inst clk_smp $all_chains]
  }
  stitch $inst [lindex $choice 0] [lindex $choice 1]
}

# CHAIN CHECK
# The chains are traced again from the ports: every scan register is on one, every
# chain begins on clk_smp, and the lengths differ by two at most.
set chains [scan_chains $block $scan_chain_count]
set on_chains 0
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  incr on_chains [llength $members]
  lappend lengths [llength $members]
  set trees [dict create]
  foreach inst $members {
    dict incr trees [clock_tree_name [$inst findITerm CLK]]
  }
  set head_tree [clock_tree_name [[lindex $members 0] findITerm CLK]]
  puts [format "scan chain %d: %d registers (%d before), head %s on %s, trees %s" $chain [llength $members] \
    [lindex $lengths_before $chain] [[lindex $members 0] getName] $head_tree $trees]
  if {$head_tree ne "clk_smp"} {
    error "scan chain $chain begins on $head_tree"
  }
}
set registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr registers
  }
}
if {$on_chains != $registers} {
  error "[expr {$registers - $on_chains}] scan registers are on no chain"
}
if {[::tcl::mathfunc::max {*}$lengths] - [::tcl::mathfunc::min {*}$lengths] > 2} {
  error "scan chain lengths $lengths differ by more than two"
}
puts "scan chains: $registers registers, lengths $lengths, $heads new heads, [llength $to_stitch] registers stitched"

write_db $out/e2_spares.odb
