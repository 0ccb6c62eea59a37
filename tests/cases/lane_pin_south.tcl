# Writes a bad input for check_floorplan: the placed lane with its scan_en pin moved
# from the north edge to the south edge, on the same layer and track.
set ::env(LANE_FLOW) [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/lane
source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/lefs.tcl
read_def $::env(LANE_CASE_FROM)

set block [ord::get_db_block]
set die [$block getDieArea]
foreach bpin [[$block findBTerm scan_en] getBPins] {
  foreach box [$bpin getBoxes] {
    set moved [list [$box getTechLayer] [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + [$box getDY]}]]
  }
  odb::dbBPin_destroy $bpin
}
set pin [odb::dbBPin_create [$block findBTerm scan_en]]
odb::dbBox_create $pin {*}$moved
$pin setPlacementStatus FIRM

write_def $::env(LANE_CASE)
