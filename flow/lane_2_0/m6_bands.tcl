# M6 STRAP GAPS
# Bands of M6 tracks are kept free of lane wiring for the top's buses. Each band is
# centred in a gap between two M6 strap pairs, and together they cover the share of
# the lane's M6 tracks that the top reserves.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]

set pairs [supply_spans $block M6]
set gaps {}
for {set i 1} {$i < [llength $pairs]} {incr i} {
  lappend gaps [list [lindex $pairs [expr {$i - 1}] 1] [lindex $pairs $i 0]]
}

# M6 TRACKS
set track_grid [$block findTrackGrid $m6]
set track_ys [$track_grid getGridY]
set track_count [llength $track_ys]
set band_tracks [expr {int(ceil($track_count * $m6_band_share / [llength $gaps]))}]
set pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]

# BANDS
set covered 0
foreach gap $gaps {
  lassign $gap low high
  set centre [expr {($low + $high) / 2}]
  set first [lsearch -sorted -integer -bisect $track_ys [expr {$centre - $band_tracks * $pitch / 2}]]
  incr first
  set last [expr {$first + $band_tracks - 1}]
  set y_low [expr {[lindex $track_ys $first] - $pitch / 2}]
  set y_high [expr {[lindex $track_ys $last] + $pitch / 2}]
  if {$y_low < $low || $y_high > $high} {
    error "M6 band of $band_tracks tracks does not fit between the straps at [expr {$low / double($dbu)}] um"
  }
  odb::dbObstruction_create $block $m6 [$die xMin] $y_low [$die xMax] $y_high
  incr covered $band_tracks
}
puts [format "M6 bands: %d of %d tracks (%.1f%%) in %d bands of %d" \
  $covered $track_count [expr {100.0 * $covered / $track_count}] [llength $gaps] $band_tracks]
