source [file join [file dirname [info script]] libraries.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_PNR_DIR)

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(LANE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design panaca_dfe
set block [ord::get_db_block]

proc snap_up {microns grid} {
  set step [ord::microns_to_dbu $grid]
  set value [ord::microns_to_dbu $microns]
  return [ord::dbu_to_microns [expr {(($value + $step - 1) / $step) * $step}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# DIE FROM THE LANE ABSTRACT
set lane_master [[ord::get_db] findMaster dfe_lane]
set lane_w [ord::dbu_to_microns [$lane_master getWidth]]
set lane_h [ord::dbu_to_microns [$lane_master getHeight]]
set core_margin 0.54
set row_h 0.27
set halo 1.08                   ;# rows cut around every macro by the tap step

# Each strip is the core margin, the rows its port buffers need, and the
# halo that cuts the rows along the lanes. One row of a column takes 190
# BUFx2, against at most 56 port buffers a column, so the south and north
# strips keep two rows, the second for repair. The west pins lie beside the
# spine, whose west end takes their buffers, and no pin is on the east
# edge, so those strips keep one row. The lane rows then move up to the M6
# grid below.
set strip_south [expr {$core_margin + 2 * $row_h + $halo}]
set strip_north $strip_south
set strip_west [expr {$core_margin + $row_h + $halo}]
set strip_east $strip_west
set channel 10.0
# The spine holds the register files (33.6 um) with, on each side, a 5.4 um
# fence band along the lanes, the 1.08 um halo and a clock buffer site of
# 3.24 um with a row to spare beside a file that it would cover, 54.1 um in
# all. At that height the global route over the files' edges was tighter
# than at 56 um, so the spine keeps 56 um.
set spine 56.0

# Lane origins sit on a 0.576 um grid, which every vertical pitch (M3, M5, M7)
# divides, so lane pins stay on the top's tracks in both orientations. Lane
# rows start on the 0.54 um grid of two cell rows, so that the rails of both
# levels agree.
set lane_grid 0.576
# The top keeps a third of the M6 tracks over every lane, counted on its
# own M6 grid of 0.064 um. A lane row more than 16 nm off that grid loses a
# track in each of the lane's bands and falls under the third, so each row
# takes the next place on the 0.54 um grid that lies within 12 nm of it.
proc on_m6_grid {microns} {
  set value [ord::microns_to_dbu [snap_up $microns 0.54]]
  set pitch [ord::microns_to_dbu 0.064]
  while {min($value % $pitch, $pitch - $value % $pitch) > [ord::microns_to_dbu 0.012]} {
    incr value [ord::microns_to_dbu 0.54]
  }
  return [ord::dbu_to_microns $value]
}

set column_x0 [snap_up $strip_west $lane_grid]
set column_pitch [snap_up [expr {$lane_w + $channel}] $lane_grid]
set south_y [on_m6_grid $strip_south]
set north_y [on_m6_grid [expr {$south_y + $lane_h + $spine}]]
set die_w [snap_up [expr {$column_x0 + 3 * $column_pitch + $lane_w + $strip_east}] 0.54]
set die_h [snap_up [expr {$north_y + $lane_h + $strip_north}] 0.54]
set spine_y0 [expr {$south_y + $lane_h}]
set spine_y1 $north_y
set channel_w [expr {$column_pitch - $lane_w}]
if {$channel_w > 12.0} {
  error "channel of $channel_w um is over the 12 um allowed"
}
puts [format "FLOORPLAN: lane %.3f x %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um (%.1f um2)" \
  $lane_w $lane_h $channel_w [expr {$spine_y1 - $spine_y0}] $die_w $die_h [expr {$die_w * $die_h}]]
puts [format "FLOORPLAN: strips west %.3f, east %.3f, south %.3f, north %.3f um" $column_x0 \
  [expr {$die_w - $column_x0 - 3 * $column_pitch - $lane_w}] $south_y [expr {$die_h - $north_y - $lane_h}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# LANES
set lanes [instances_of dfe_lane]
if {[llength $lanes] != 8} {
  error "expected 8 dfe_lane instances, found [llength $lanes]"
}
foreach inst $lanes {
  if {![regexp {(\d+)$} [$inst getName] -> lane]} {
    error "lane instance [$inst getName] has no index"
  }
  if {$lane < 4} {
    set column $lane
    set y $south_y
    set orient R0
  } else {
    set column [expr {7 - $lane}]
    set y $north_y
    set orient MX
  }
  set x [expr {$column_x0 + $column * $column_pitch}]
  set column_of($lane) $column
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# PLACEMENT BLOCKAGES
# No cell of the top goes over a lane, whatever its rows.
foreach inst $lanes {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# CHANNELS
# Soft blockages keep the placer's logic out of the channels between lanes,
# where the center ones would otherwise fill from the spine. Repair and
# clock buffers may still go there.
foreach inst $lanes {
  set box [$inst getBBox]
  foreach other $lanes {
    set next [$other getBBox]
    if {[$next yMin] == [$box yMin] && [$next xMin] > [$box xMax] && [$next xMin] - [$box xMax] < [ord::microns_to_dbu 15]} {
      set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
      $blockage setSoft
    }
  }
}

# CORRELATION SRAMS
# Two at each end of the spine, off the center crossing that every west to
# east bus passes, with their pins toward the center and a gap in front of
# each for its adder and hold buffers. In a row of four at one end, the
# buses to the farther files crossed the nearest, whose edge was then the
# tightest place of the global route. The west pair leaves a gap at the die
# edge for the register port's buffers and cfg_bridge.
set rams [instances_of fakeregfile_128x64]
set ram_master [[ord::get_db] findMaster fakeregfile_128x64]
set ram_w [ord::dbu_to_microns [$ram_master getWidth]]
set ram_h [ord::dbu_to_microns [$ram_master getHeight]]
set ram_gap 12.0
set ram_y [snap_up [expr {($spine_y0 + $spine_y1 - $ram_h) / 2.0}] 0.048]
if {$ram_y - $spine_y0 < 4.0 || $spine_y1 - $ram_y - $ram_h < 4.0} {
  error "the spine leaves under 4 um of rows beside the SRAMs"
}
set west_end [expr {$column_x0 + $ram_gap}]
set east_end [expr {$column_x0 + 3 * $column_pitch + $lane_w}]
set half [expr {[llength $rams] / 2}]
for {set i 0} {$i < [llength $rams]} {incr i} {
  set name [[lindex $rams $i] getName]
  if {$i < $half} {
    set x [snap_up [expr {$west_end + $i * ($ram_w + $ram_gap)}] 0.432]
    set orient MY
  } else {
    set step [expr {[llength $rams] - 1 - $i}]
    set x [snap_up [expr {$east_end - $ram_w - $step * ($ram_w + $ram_gap) - 0.432}] 0.432]
    # On the 0.432 um grid the pins of an unmirrored register file sit right
    # on an M5 track, beside the ends of its M4 supply pins, and the router
    # cannot leave them cleanly. A shift of 0.032 um puts them where the
    # mirrored ones are.
    set x [expr {$x + 0.032}]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $ram_y] -orientation $orient -exact
}

# PINS
proc place_pin_row {pins layer edge from to} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set i 0
  foreach pin $pins {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

proc bus_bits {name from to} {
  set bits {}
  for {set b $from} {$b <= $to} {incr b} {
    lappend bits "$name\[$b\]"
  }
  return $bits
}

# ADC bus under its columns, output bus over them
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$column_x0 + $column * $column_pitch}]
  set x1 [expr {$x0 + $lane_w}]
  set adc {}
  set result {}
  foreach lane [list $column [expr {7 - $column}]] {
    set adc [concat $adc [bus_bits adc_data [expr {24 * $lane}] [expr {24 * $lane + 23}]]]
    set result [concat $result [bus_bits out_data [expr {28 * $lane}] [expr {28 * $lane + 27}]]]
  }
  place_pin_row $adc M7 south $x0 $x1
  place_pin_row $result M7 north $x0 $x1
}
# clk_smp, adc_valid and out_valid keep their 2.0 place against the
# columns, 119.232 um east of column 0, in the middle channel.
set pin_center [expr {$column_x0 + 119.232}]
place_pin_row {clk_smp adc_valid} M7 south [expr {$pin_center - 1.0}] [expr {$pin_center + 1.0}]
place_pin_row {out_valid} M7 north [expr {$pin_center - 0.5}] [expr {$pin_center + 0.5}]

# register port, resets and scan beside the spine's west end
set west [concat [bus_bits scan_in 0 15] {scan_mode scan_en scan_clk rst_n rst_cfg_n clk_cfg cfg_req cfg_wr} \
  [bus_bits cfg_addr 0 15] [bus_bits cfg_wdata 0 31] cfg_ack [bus_bits cfg_rdata 0 31] [bus_bits scan_out 0 15]]
place_pin_row $west M6 west [expr {$spine_y0 + 1.0}] [expr {$spine_y1 - 1.0}]

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place on the floorplan"
  }
}

# TAPS AND ROW CUTS
# The halo keeps the lane pin edges and the SRAM pin edges free of cells.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source [file join [file dirname [info script]] grid.tcl]

# M6 LEFT TO THE TOP OVER LANES
set m6 [[ord::get_db_tech] findLayer M6]
set blocked 0
foreach obs [$lane_master getObstructions] {
  if {[$obs getTechLayer] eq $m6} {
    set blocked [expr {$blocked + [$obs yMax] - [$obs yMin]}]
  }
}
puts [format "FLOORPLAN: M6 over a lane is %.0f%% free for the top" \
  [expr {100.0 * (1.0 - double($blocked) / [$lane_master getHeight])}]]

# SCAN REGISTERS
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
