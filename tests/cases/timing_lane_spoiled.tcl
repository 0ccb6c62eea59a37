read_db $::env(TIMING_CASE_FROM)
set block [ord::get_db_block]
set db [ord::get_db]
set m6 [[ord::get_db_tech] findLayer M6]

# HALF THE LVT CELLS ON SLVT
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
  incr index
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$index % 2 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "CASE: $swapped cells moved to SLVT"

# ONE M6 BAND LESS
set bands {}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    lappend bands $obstruction
  }
}
if {[llength $bands] < 2} {
  error "the lane has [llength $bands] M6 bands, too few to spoil"
}
odb::dbObstruction_destroy [lindex $bands 0]

# A LANE WIRE ACROSS ANOTHER BAND
# The wire runs 5 um along the middle of the band on a net that has no wire.
set box [[lindex $bands 1] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set x [expr {[$box xMin] + 10 * [$block getDefUnits]}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $m6 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 5 * [$block getDefUnits]}] $y
$encoder end
puts "CASE: M6 wire of [$net getName] across the band at y [expr {double($y) / [$block getDefUnits]}] um"

write_db $::env(TIMING_CASE)
