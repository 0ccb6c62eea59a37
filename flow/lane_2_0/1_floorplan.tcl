source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
set out $::env(LANE_PNR_DIR)
set_thread_count $thread_count

source $::env(LANE_FLOW)/lefs.tcl
source $::env(LANE_FLOW)/libs.tcl
read_verilog $::env(LANE_NETLIST)
link_design dfe_lane

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA WITH SCAN
# Each plain register is counted at the area of its scan twin, which it becomes below.
set cell_area 0.0
set sram_area 0.0
set sram {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$name eq $sram_master} {
      lappend sram $inst
    }
    continue
  }
  if {[regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} $name -> base suffix]
      && [dict exists $scan_twins $base]} {
    set master [$db findMaster [dict get $scan_twins $base]_$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $sram] != 1} {
  error "expected one $sram_master, found [llength $sram]"
}
set sram [lindex $sram 0]

# OUTLINE
# The height is an even number of rows and the width a whole number of sites, each
# rounded to the nearest step so that the utilization stays close to its target.
if {[llength $frozen_outline] == 2} {
  lassign $frozen_outline width height
} else {
  set core_area [expr {($cell_area + $sram_area) / $start_utilization}]
  set height_step 0.54
  set width_step 0.054
  set height [expr {round(sqrt($core_area / $width_over_height) / $height_step) * $height_step}]
  set width [expr {round($core_area / $height / $width_step) * $width_step}]
}
set width [format %.3f $width]
set height [format %.3f $height]
puts [format "lane outline %s x %s um, cells with scan %.1f um2, SRAM %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# SRAM
# Flush with the east and south edges, so that no short row is left beside it.
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$sram getName] -location [list [expr {$width - $sram_width}] 0] \
  -orientation R0 -exact
$sram setPlacementStatus FIRM

# TAPS
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# NORTH ROW
# The rail on the north edge gets no vias to the M5 straps, since their stacks would
# crowd the signal pins there, and is fed from its west end alone. The row under it
# keeps its taps and end caps and is blocked for other cells between them, so that no
# current runs along that rail.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_top [expr {round($height * $dbu)}]
set row_bottom [expr {$row_top - $row_height}]
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= $row_bottom && [$box yMax] <= $row_top} {
    lappend fixed [list [$box xMin] [$box xMax]]
  }
}
set x 0
foreach span [lsort -integer -index 0 $fixed] {
  if {[lindex $span 0] > $x} {
    odb::dbBlockage_create $block $x $row_bottom [lindex $span 0] $row_top
  }
  set x [expr {max($x, [lindex $span 1])}]
}
if {$x < round($width * $dbu)} {
  odb::dbBlockage_create $block $x $row_bottom [expr {round($width * $dbu)}] $row_top
}

# PINS
source $::env(LANE_FLOW)/pins.tcl

# POWER GRID
source $::env(LANE_FLOW)/pdn.tcl

# M6 BANDS FOR THE TOP
source $::env(LANE_FLOW)/m6_bands.tcl

# SCAN REGISTERS
source $::env(LANE_FLOW)/scan_swap.tcl
global_connect

# REPORTS
report_design_area
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
