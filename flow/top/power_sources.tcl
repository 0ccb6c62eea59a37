set out $::env(TOP_PNR_DIR)

# DESIGN
read_db $out/1_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]

# BUMPS
# Each rail has bumps on a 50 um square pitch, and the ground array is offset
# by half a pitch both ways. Both arrays are centered on the die, and a bump
# is kept only where its whole pad lies on the die.
set pitch 50.0
set pad 16.0
set offset(VDD) -12.5
set offset(VSS) 12.5

# M9 STRAPS UNDER THE PADS
# The supply is fed at several points on every strap under a pad, since one
# point a bump overstates the drop in the thin M9.
set m9 [[ord::get_db_tech] findLayer M9]
set file [open $out/power_sources.toml w]
puts $file "# Written by flow/top/power_sources.tcl from the top floorplan."
puts $file "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set points {}
  set bumps 0
  set x0 [expr {$die_w / 2 + $offset($net)}]
  set y0 [expr {$die_h / 2 + $offset($net)}]
  set reach_x [expr {int(($die_w / 2) / $pitch) + 1}]
  set reach_y [expr {int(($die_h / 2) / $pitch) + 1}]
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      set bx [expr {$x0 + $i * $pitch}]
      set by [expr {$y0 + $j * $pitch}]
      if {$bx - $pad / 2 < 0 || $bx + $pad / 2 > $die_w || $by - $pad / 2 < 0 || $by + $pad / 2 > $die_h} {
        continue
      }
      set fed 0
      foreach strap $straps {
        lassign $strap sx sy0 sy1
        if {abs($sx - $bx) > $pad / 2} continue
        foreach dy {-6.0 0.0 6.0} {
          set y [expr {$by + $dy}]
          if {$y > $sy0 && $y < $sy1} {
            lappend points [format {["M9", %.3f, %.3f]} $sx $y]
            set fed 1
          }
        }
      }
      if {!$fed} {
        error "no $net strap on M9 under the bump at $bx $by"
      }
      incr bumps
    }
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts "POWER SOURCES: $net $bumps bumps, [llength $points] points"
}
close $file
