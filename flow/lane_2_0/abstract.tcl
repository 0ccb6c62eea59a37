source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
read_db $::env(LANE_ABSTRACT_FROM)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# LANE LAYERS
# The abstract reserves M1 to M5 for the lane whatever its wiring, so the top can take it
# before the lane is routed. On the pin layers a strip at the north edge stays open for
# the top's wires into the pins.
set pin_strip [expr {int(0.3 * $dbu)}]
foreach layer_name {M1 M2 M3 M4 M5} {
  set y_high [$die yMax]
  if {$layer_name in $pin_layers} {
    set y_high [expr {$y_high - $pin_strip}]
  }
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$die xMin] [$die yMin] [$die xMax] $y_high
}

# M6
# The bands stay open for the top, and the lane keeps the rest but for its supply pins.
set m6 [$tech findLayer M6]
set taken [supply_spans $block M6]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend taken [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set low [$die yMin]
foreach span [lsort -integer -index 0 $taken] {
  if {[lindex $span 0] > $low} {
    odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] [lindex $span 0]
  }
  set low [expr {max($low, [lindex $span 1])}]
}
if {$low < [$die yMax]} {
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] [$die yMax]
}

write_abstract_lef $::env(LANE_ABSTRACT)
