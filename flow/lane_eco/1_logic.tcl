source $::env(LANE_FLOW)/settings.tcl
set db [ord::get_db]

read_db $::env(LANE_ECO_START)
set block [ord::get_db_block]
set core [$block getCoreArea]

# PLAN
set buffers {}
set inverters {}
set plan_nets {}
set plan_cells {}
set plan_registers {}
set plan_changed {}
set plan_removed {}
set plan_pins {}
set plan_summary {}
set handle [open $::env(LANE_ECO_PLAN)]
while {[gets $handle line] >= 0} {
  set words [split $line " "]
  set rest [lrange $words 1 end]
  switch -- [lindex $words 0] {
    buffer { lappend buffers {*}$rest }
    inverter { lappend inverters {*}$rest }
    net { lappend plan_nets $rest }
    cell { lappend plan_cells $rest }
    register { lappend plan_registers $rest }
    changed { lappend plan_changed $rest }
    removed { lappend plan_removed $rest }
    pin { lappend plan_pins $rest }
    summary { lappend plan_summary [join $rest " "] }
    default { error "unknown plan line: $line" }
  }
}
close $handle

# Odb keeps brackets of instance names escaped, as the netlist writer expects.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the start has no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Dead cells: logic whose outputs drive nothing. Registers, latches, clock gates and
# the SRAM (any cell with a clock pin), the clock tree, physical cells and dont_touch
# cells never count.
proc is_dead {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 0
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [net_loads $net] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set dead_at_start {}
foreach inst [$block getInsts] {
  if {[is_dead $inst]} {
    dict set dead_at_start [$inst getName] 1
  }
}
puts "start: [llength [$block getInsts]] cells, [dict size $dead_at_start] already without load"

# NEW NETS AND CELLS
set created_masters {}
set new_insts {}
foreach entry $plan_nets {
  lassign $entry name origin
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists in the start"
  }
  odb::dbNet_create $block $name
}

proc create_cell {name master_name} {
  global db block created_masters new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name exists in the start"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict incr created_masters $master_name
  dict set new_insts [$inst getName] $inst
  return $inst
}

foreach entry $plan_cells {
  lassign $entry name master origin
  create_cell $name $master
}

# New registers take the scan twin of the synthesized flop. Both have only QN, so the
# polarity of every net stays as synthesized.
set register_clocks {}
foreach entry $plan_registers {
  lassign $entry name master clock_kind clock_source
  if {![regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} $master -> base suffix] || ![dict exists $scan_twins $base]} {
    error "new register $name is a $master, which has no scan twin"
  }
  set inst [create_cell $name [dict get $scan_twins $base]_$suffix]
  dict set register_clocks [$inst getName] [list $clock_kind $clock_source]
}

# CONNECTIONS
# A pin of the cone joins a new net, the start's net at a register or SRAM output,
# the net behind a port's input buffer, or a new tie cell.
set boundary_pins {}
set mapped {}
set old_d_nets {}
set ties 0
foreach entry $plan_pins {
  lassign $entry inst_name pin kind ref
  set inst [find_inst $block $inst_name]
  set iterm [find_iterm $inst $pin]
  switch -- $kind {
    new {
      set net [$block findNet $ref]
    }
    net {
      set net [$block findNet $ref]
      if {$net eq "NULL"} {
        error "the start has no net $ref"
      }
      lappend boundary_pins [list $iterm "register or SRAM output"]
    }
    port {
      set bterm [$block findBTerm $ref]
      if {$bterm eq "NULL"} {
        error "the start has no port $ref"
      }
      set net [$bterm getNet]
      set iterms [$net getITerms]
      if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $port_buffer} {
        set net [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
        lappend boundary_pins [list $iterm "port, behind its input buffer"]
      } else {
        lappend boundary_pins [list $iterm "port"]
      }
    }
    const {
      set tie_master [expr {$ref eq "1" ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_[lindex $vt_tags 0]
      set tie [create_cell eco_tie_[incr ties] $tie_master]
      set net [odb::dbNet_create $block eco_tie_net_$ties]
      [find_iterm $tie [expr {$ref eq "1" ? "H" : "L"}]] connect $net
      dict incr mapped "constant, a new tie cell"
    }
    default {
      error "unknown pin kind $kind"
    }
  }
  if {![dict exists $new_insts [$inst getName]]} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set old_d_nets [$old getName] "[$inst getName]/$pin"
      $iterm disconnect
    }
  }
  $iterm connect $net
}

# SUPPLIES
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supply_nets [$net getSigType] $net
  }
}
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect [dict get $supply_nets $type]
    }
  }
}

# ROUGH PLACEMENT
# A new cell goes to the mean of what it connects to: the driver of a start net (its
# other loads can lie anywhere on the lane), every pin of a new net, and the other new
# cells as they move. The next stage legalizes, so overlaps are left here.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc port_xy {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

proc place_new_cells {rounds} {
  global block core new_insts created_nets positions
  set fixed {}
  set neighbors {}
  dict for {name inst} $new_insts {
    dict set fixed $name {}
    dict set neighbors $name {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      if {![dict exists $created_nets [$net getName]]} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && ![dict exists $new_insts [[$driver getInst] getName]]} {
          dict lappend fixed $name [pin_xy $driver]
        } elseif {$driver eq "NULL"} {
          foreach bterm [$net getBTerms] {
            dict lappend fixed $name [port_xy $bterm]
          }
        }
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $new_insts $other_name]} {
          dict lappend neighbors $name $other_name
        } else {
          dict lappend fixed $name [pin_xy $other]
        }
      }
      foreach bterm [$net getBTerms] {
        dict lappend fixed $name [port_xy $bterm]
      }
    }
  }
  set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  dict for {name inst} $new_insts {
    if {![dict exists $positions $name]} {
      set points [dict get $fixed $name]
      if {[llength $points] == 0} {
        dict set positions $name $center
      } else {
        set sum_x 0
        set sum_y 0
        foreach point $points {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set positions $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
      }
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set next {}
    dict for {name inst} $new_insts {
      set points [dict get $fixed $name]
      foreach other [dict get $neighbors $name] {
        lappend points [dict get $positions $other]
      }
      if {[llength $points] == 0} {
        dict set next $name [dict get $positions $name]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set next $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set positions $next
  }
}

set created_nets {}
foreach entry $plan_nets {
  dict set created_nets [lindex $entry 0] 1
}
for {set tie 1} {$tie <= $ties} {incr tie} {
  dict set created_nets eco_tie_net_$tie 1
}
set positions {}
place_new_cells 40

# NEARER BUFFER NETS
# A boundary pin may take any net of the start net's buffer tree, through buffers or
# pairs of inverters, whose driver lies nearer. Hold delay cells and clock nets are
# left out, because their nets are late on purpose.
proc tree_nets {root} {
  global buffers inverters hold_delay_cells
  set found {}
  set queue [list [list $root 0]]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {$parity == 0} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $hold_delay_cells} {
        continue
      }
      if {$master in $buffers} {
        set step 0
      } elseif {$master in $inverters} {
        set step 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        set below [$out getNet]
        if {[$out isOutputSignal] && $below ne "NULL" && [$below getSigType] eq "SIGNAL"
            && ![dict exists $seen [$below getName]]} {
          dict set seen [$below getName] 1
          lappend queue [list $below [expr {$parity ^ $step}]]
        }
      }
    }
  }
  return $found
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc source_xy {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [pin_xy $driver]
  }
  return [port_xy [lindex [$net getBTerms] 0]]
}

set trees {}
foreach entry $boundary_pins {
  lassign $entry iterm how
  set root [$iterm getNet]
  if {![dict exists $trees [$root getName]]} {
    dict set trees [$root getName] [tree_nets $root]
  }
  set here [dict get $positions [[$iterm getInst] getName]]
  set best $root
  set best_distance [distance [source_xy $root] $here]
  foreach net [dict get $trees [$root getName]] {
    set gap [distance [source_xy $net] $here]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best ne $root} {
    $iterm disconnect
    $iterm connect $best
    dict incr mapped "$how, a nearer net of its buffer tree"
  } else {
    dict incr mapped "$how, its own net"
  }
}
place_new_cells 40

# CLOCK AND SCAN ENABLE
# Each new register joins the leaf net of its clock's tree whose nearest register clock
# pin is closest, and the scan_en net whose nearest SE pin is closest. SI stays open
# until the chains are stitched.
proc sink_nets {root pin_test} {
  global buffers
  set found {}
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $buffers} {
        foreach out [$inst getITerms] {
          set below [$out getNet]
          if {[$out isOutputSignal] && $below ne "NULL" && ![dict exists $seen [$below getName]]} {
            dict set seen [$below getName] 1
            lappend queue $below
          }
        }
      } elseif {[{*}$pin_test $iterm]} {
        lappend sinks [pin_xy $iterm]
      }
    }
    if {[llength $sinks]} {
      lappend found [list $net $sinks]
    }
  }
  return $found
}

proc is_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc is_scan_enable_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SE"}]
}

proc nearest_net {candidates here} {
  set best NULL
  set best_distance inf
  foreach candidate $candidates {
    lassign $candidate net sinks
    foreach sink $sinks {
      set gap [distance $sink $here]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  return $best
}

set clock_trees {}
set clock_joins {}
dict for {name source} $register_clocks {
  lassign $source kind ref
  if {$kind eq "port"} {
    set root [[$block findBTerm $ref] getNet]
  } else {
    lassign [split $ref /] gate_name gate_pin
    set root [[find_iterm [find_inst $block $gate_name] $gate_pin] getNet]
  }
  if {$root eq "NULL"} {
    error "clock source $ref of $name has no net"
  }
  if {![dict exists $clock_trees [$root getName]]} {
    dict set clock_trees [$root getName] [sink_nets $root is_clock_pin]
  }
  set leaf [nearest_net [dict get $clock_trees [$root getName]] [dict get $positions $name]]
  if {$leaf eq "NULL"} {
    error "the clock tree of $ref has no leaf net for $name"
  }
  set inst [dict get $new_insts $name]
  [find_iterm $inst CLK] connect $leaf
  lappend clock_joins [list $name $ref [$leaf getName]]
}

set scan_joins {}
set scan_nets [sink_nets [[$block findBTerm scan_en] getNet] is_scan_enable_pin]
dict for {name source} $register_clocks {
  set net [nearest_net $scan_nets [dict get $positions $name]]
  if {$net eq "NULL"} {
    error "scan_en reaches no SE pin"
  }
  [find_iterm [dict get $new_insts $name] SE] connect $net
  dict set scan_joins $name [$net getName]
}

# DEAD GATES
# Cells of the start that drive nothing once the changed registers take their new
# cones, swept until none is left. Cells that had no load in the start stay.
set swept {}
set reasons {}
dict for {net_name pin} $old_d_nets {
  dict set reasons $net_name "fed $pin before its new cone"
}
set removed_nets 0
set candidates {}
dict for {net_name pin} $old_d_nets {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lappend candidates [list [[$driver getInst] getName] $net_name]
  }
}
while {[llength $candidates]} {
  set next {}
  foreach candidate $candidates {
    lassign $candidate name net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $swept $name] || [dict exists $new_insts $name]
        || [dict exists $dead_at_start $name] || ![is_dead $inst]} {
      continue
    }
    dict set swept $name [list [[$inst getMaster] getName] [dict get $reasons $net_name]]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend inputs $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
        continue
      }
      if {[net_loads $net] == 0} {
        dict set reasons [$net getName] "fed only swept cells, last $name"
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
          lappend next [list [[$driver getInst] getName] [$net getName]]
        }
      }
    }
  }
  set candidates $next
}

# ROWS
# Each new cell is snapped to the nearest row and site and marked PLACED.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
dict for {name inst} $new_insts {
  lassign [dict get $positions $name] x y
  set best_gap inf
  foreach entry $rows {
    set candidate [lindex $entry 1]
    set start_x [lindex [$candidate getOrigin] 0]
    set end_x [expr {$start_x + [$candidate getSiteCount] * [$candidate getSpacing]}]
    set gap [expr {abs([lindex $entry 0] - $y) + max(0, $start_x - $x, $x - $end_x)}]
    if {$gap < $best_gap} {
      set row $candidate
      set best_gap $gap
    }
  }
  lassign [$row getOrigin] row_x row_y
  set site_width [$row getSpacing]
  set last [expr {$row_x + [$row getSiteCount] * $site_width - [[$inst getMaster] getWidth]}]
  set x [expr {$row_x + round(($x - $row_x) / double($site_width)) * $site_width}]
  set x [expr {max($row_x, min($last, $x))}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

# OPEN PINS
# Only the new registers' SI pins may stay open.
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]
        && !([dict exists $register_clocks $name] && [[$iterm getMTerm] getName] eq "SI")} {
      error "new cell $name has pin [[$iterm getMTerm] getName] open"
    }
  }
}

write_db $::env(LANE_ECO_LOGIC)

# REPORT
set report [open $::env(LANE_ECO_LOGIC_REPORT) w]
puts $report "start database $::env(LANE_ECO_START)"
foreach line $plan_summary {
  puts $report $line
}
puts $report "\ncells created by master ([dict size $new_insts])"
foreach master [lsort [dict keys $created_masters]] {
  puts $report [format "  %-24s %5d" $master [dict get $created_masters $master]]
}
puts $report "\nnets created [expr {[llength $plan_nets] + $ties}], start nets removed $removed_nets"
puts $report "\ncone pins on start nets, by what drives the net"
foreach how [lsort [dict keys $mapped]] {
  puts $report [format "  %-60s %5d" $how [dict get $mapped $how]]
}
puts $report "\nnew registers ([llength $plan_registers]): master, clock, clock leaf net, scan enable net"
foreach join $clock_joins {
  lassign $join name ref leaf
  puts $report "  [string map {\\ {}} $name] [[[dict get $new_insts $name] getMaster] getName] $ref $leaf [dict get $scan_joins $name]"
}
puts $report "\nchanged registers ([llength $plan_changed])"
foreach entry $plan_changed {
  lassign $entry name how ref
  puts $report "  $name: [expr {$how eq "listed" ? "listed as $ref" : "reads new register $ref"}]"
}
puts $report "\nremoved registers ([llength $plan_removed]), kept in place on their chains"
foreach entry $plan_removed {
  puts $report "  [join $entry { }]"
}
puts $report "\ncells swept ([dict size $swept])"
dict for {name entry} $swept {
  lassign $entry master why
  puts $report "  [string map {\\ {}} $name] $master: $why"
}
puts $report "\ncells without load in the start, kept ([dict size $dead_at_start])"
foreach name [dict keys $dead_at_start] {
  puts $report "  [string map {\\ {}} $name] [[[$block findInst $name] getMaster] getName]"
}
close $report
puts "e1: [dict size $new_insts] cells created, [llength $plan_registers] new registers,\
  [llength $plan_changed] changed, [dict size $swept] cells swept"
