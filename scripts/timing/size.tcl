set level $::env(TIMING_LEVEL)
set stage $::env(TIMING_STAGE)
set slvt_limit 0.28
set band_share [expr {1.0 / 3.0}]

read_db $::env(TIMING_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "SIZE $level at $stage, from $::env(TIMING_DB)"

set failures 0
proc result {item passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
  if {!$passed} {
    incr failures
  }
}

proc square_microns {box} {
  global dbu
  return [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

# CELLS
# Physical cells (taps, fill, end caps) are not counted. A hardened lane
# counts toward its own level, so at the top it only takes its outline out
# of the core.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "dfe_lane"} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {$cells == 0} {
  result "cells" 0 "no standard cells in the database"
  exit 1
}

# SLVT SHARE
set share [expr {double($slvt) / $cells}]
result "SLVT share" [expr {$share <= $slvt_limit}] [format "%d of %d cells (%.1f%%, at most %.0f%%)" \
  $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# UTILIZATION
# Cells and SRAMs over the core, less the lane outlines at the top.
set free_area [expr {[square_microns $core] - $lane_area}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
result "utilization" 1 [format "%.1f%%, cells %.1f um2, SRAMs %.1f um2, free core %.1f um2" \
  [expr {100 * $utilization}] $cell_area $macro_area $free_area]

# M6 RESERVATION
# The lane's horizontal M6 blockages, each across the whole lane, must cover
# a third of the M6 tracks. Once the lane is routed, no lane wire on M6 may
# touch a band.
if {$level eq "dfe_lane"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set half_width [expr {[$m6 getWidth] / 2}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
      result "M6 band" 0 [format "blockage at y %.3f um does not span the lane" [expr {double([$box yMin]) / $dbu}]]
      continue
    }
    lappend bands [list [$box yMin] [$box yMax]]
  }

  set track_ys [[$block findTrackGrid $m6] getGridY]
  set reserved 0
  foreach y $track_ys {
    foreach band $bands {
      lassign $band low high
      if {$y - $half_width >= $low && $y + $half_width <= $high} {
        incr reserved
        break
      }
    }
  }
  set total [llength $track_ys]
  result "M6 bands" [expr {$total > 0 && 3 * $reserved >= $total}] \
    [format "%d of %d M6 tracks (%.1f%%, at least %.1f%%) in %d bands" $reserved $total \
    [expr {$total ? 100.0 * $reserved / $total : 0}] [expr {100 * $band_share}] [llength $bands]]

  set routed_nets 0
  set m6_wires 0
  set intruders {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    incr routed_nets
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
      incr m6_wires
      foreach band $bands {
        lassign $band low high
        if {[$shape yMax] > $low && [$shape yMin] < $high} {
          lappend intruders [$net getName]
          break
        }
      }
    }
  }
  set intruders [lsort -unique $intruders]
  if {$routed_nets == 0} {
    puts "NOTE M6 wires: the lane has no routed nets at $stage, so only the bands were checked"
  } else {
    result "M6 wires" [expr {[llength $intruders] == 0}] \
      [format "%d lane wires on M6 in %d routed nets, %d nets in the bands %s" \
      $m6_wires $routed_nets [llength $intruders] [lrange $intruders 0 4]]
  }
}

puts "SIZE $level: $failures failed"
exit [expr {$failures > 0}]
