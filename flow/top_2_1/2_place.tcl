source [file join [file dirname [info script]] libraries.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_PNR_DIR)

# DESIGN
read_db $out/1_floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Repairs here use LVT alone, which keeps the flops on LVT. SLVT is left to
# timing repair after the clock tree, where slack shows which paths need it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R *_ASAP7_75t_SL}

# PORT BUFFERS
buffer_ports -inputs -outputs

# FLOORPLAN FIGURES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfe_lane"} {
    regexp {(\d+)$} [$inst getName] -> lane
    set lane_box($lane) [$inst getBBox]
  }
}
set lanes [lsort -integer [array names lane_box]]
set spine_y0 [$lane_box(0) yMax]
set spine_y1 [$lane_box(7) yMin]
set channel [expr {[$lane_box(1) xMin] - [$lane_box(0) xMax]}]

proc registers_from {pins} {
  set found {}
  foreach inst [get_fanout -from $pins -endpoints_only -only_cells -flat] {
    if {[get_full_name $inst] ne "" && [get_property $inst is_sequential]} {
      lappend found [get_full_name $inst]
    }
  }
  return [lsort -unique $found]
}

proc registers_to {pins} {
  set found {}
  foreach inst [get_fanin -to $pins -startpoints_only -only_cells -flat] {
    if {[get_full_name $inst] ne "" && [get_property $inst is_sequential]} {
      lappend found [get_full_name $inst]
    }
  }
  return [lsort -unique $found]
}

# Fences are exclusive: no other cell may enter their boxes.
proc fence {name boxes registers} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst [$block findInst $register]
  }
  set x0 [ord::dbu_to_microns [lindex $boxes 0 0]]
  set x1 [ord::dbu_to_microns [lindex $boxes end 2]]
  puts [format "FENCE: %s holds %d cells in x %.1f to %.1f um" $name [llength $registers] $x0 $x1]
}

# EXCHANGE REGISTERS
# Each register goes halfway between the farthest lane pins that it joins,
# its source and its consumers, which evens the two hops of a sample. Left
# free, it settles at the median of its pins, a column short of that. The
# registers with one middle share a fence of two bands along the lane pin
# edges of the spine, sized for 40% density on the rows there.
foreach lane $lanes {
  set registers [registers_from [get_pins "u_lane$lane/xo_data*"]]
  if {[llength $registers] == 0} {
    error "no exchange register follows u_lane$lane/xo_data"
  }
  set reach [list [$lane_box($lane) xMin] [$lane_box($lane) xMax]]
  foreach register $registers {
    set outputs [get_pins -of_objects [get_cells $register] -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      if {[regexp {^u_lane(\d+)/xi_data} [get_full_name $pin] -> consumer]} {
        lappend reach [$lane_box($consumer) xMin] [$lane_box($consumer) xMax]
      }
    }
  }
  set reach [lsort -integer $reach]
  set middle [expr {([lindex $reach 0] + [lindex $reach end]) / 2}]
  lappend exchange($middle) {*}$registers
}

set band [ord::microns_to_dbu 5.4]
set band_rows [ord::microns_to_dbu 3.5]
set previous_x1 0
set exchange_fences {}
foreach middle [lsort -integer [array names exchange]] {
  set names $exchange($middle)
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set half_width [expr {int($area / 0.4 / (2 * $band_rows) / 2)}]
  set x0 [expr {$middle - $half_width}]
  set x1 [expr {$middle + $half_width}]
  if {$x0 < $previous_x1} {
    error "exchange fences at [ord::dbu_to_microns $middle] um overlap"
  }
  set previous_x1 $x1
  lappend exchange_fences [list $x0 $x1]
  fence exchange_[expr {$middle / 1000}] \
    [list [list $x0 $spine_y0 $x1 [expr {$spine_y0 + $band}]] [list $x0 [expr {$spine_y1 - $band}] $x1 $spine_y1]] $names
}

# COLUMN SEGMENTS
# The capture registers of lanes c and 7-c go into a band along the south
# edge of column c's spine segment and their output registers into one along
# the north edge, beside the exchange fences. That puts each port path, which
# has about half a cycle, on the short side of the spine, and the full-cycle
# hop to the lane across it. Left free, the registers drift into the
# channels, far from the column's clock tap.
foreach lane [lrange $lanes 0 3] {
  set capture {}
  set result {}
  foreach member [list $lane [expr {7 - $lane}]] {
    for {set bit [expr {24 * $member}]} {$bit < 24 * $member + 24} {incr bit} {
      lappend capture {*}[registers_from [get_ports "adc_data\[$bit\]"]]
    }
    for {set bit [expr {28 * $member}]} {$bit < 28 * $member + 28} {incr bit} {
      lappend result {*}[registers_to [get_ports "out_data\[$bit\]"]]
    }
  }
  set pieces [list [list [$lane_box($lane) xMin] [$lane_box($lane) xMax]]]
  foreach fence $exchange_fences {
    lassign $fence f0 f1
    set cut {}
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$f1 <= $p0 || $f0 >= $p1} {
        lappend cut $piece
        continue
      }
      if {$f0 > $p0} {
        lappend cut [list $p0 $f0]
      }
      if {$f1 < $p1} {
        lappend cut [list $f1 $p1]
      }
    }
    set pieces $cut
  }
  set south {}
  set north {}
  foreach piece $pieces {
    lassign $piece x0 x1
    lappend south [list $x0 $spine_y0 $x1 [expr {$spine_y0 + $band}]]
    lappend north [list $x0 [expr {$spine_y1 - $band}] $x1 $spine_y1]
  }
  fence capture$lane $south [lsort -unique $capture]
  fence output$lane $north [lsort -unique $result]
}

# CLOCK ROOT
# The root multiplexers, the divider with its gates and buffers, and the
# correlation engine's gate go into a small fence at the spine center, where
# the three trunks start. Left free, they follow the sequencer logic a
# column to the west.
set root_cells {}
foreach pattern {u_clk_rst.u_smp_mux.* u_clk_rst.u_h_mux.* u_clk_rst.u_q_mux.* u_clk_rst.u_h_gate.*
    u_clk_rst.u_q_gate.* u_clk_rst.u_h_buf.* u_clk_rst.u_q_buf.* u_clk_rst.div_count* u_corr_engine.u_gate.*} {
  set found [get_cells $pattern]
  if {[llength $found] == 0} {
    error "no clock root cell matches $pattern"
  }
  foreach cell $found {
    lappend root_cells [get_full_name $cell]
  }
}
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
set root_y [expr {($spine_y0 + $spine_y1) / 2}]
set root_half_w [ord::microns_to_dbu 4.0]
set root_half_h [ord::microns_to_dbu 1.62]
fence clock_root [list [list [expr {$root_x - $root_half_w}] [expr {$root_y - $root_half_h}] \
  [expr {$root_x + $root_half_w}] [expr {$root_y + $root_half_h}]]] $root_cells

# CLOCK BUFFER SITES
# Hard blockages keep room for the trunk, branch and tap buffers of the
# three clocks, which the clock tree stage places there after removing the
# blockages. Left to legalization, a tap in the crowded gap between two
# SRAMs moved 26 um.
set site_half_w [ord::microns_to_dbu 1.5]
set site_half_h [ord::microns_to_dbu 1.62]
set column_centers {}
foreach lane {0 1 2 3} {
  lappend column_centers [expr {([$lane_box($lane) xMin] + [$lane_box($lane) xMax]) / 2}]
}
set clock_sites [concat $column_centers [list [expr {([lindex $column_centers 0] + [lindex $column_centers 1]) / 2}] \
  [expr {([lindex $column_centers 2] + [lindex $column_centers 3]) / 2}] [expr {$root_x + [ord::microns_to_dbu 6]}]]]
# A site that would cover a tap or end cap beside an SRAM moves toward the
# die center in steps of two sites. A site over the register files at the
# east end goes to the rows between them and the output band north of them.
set fixed_cells {}
set ram_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    lappend fixed_cells [$inst getBBox]
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend ram_boxes [$inst getBBox]
  }
}
set ram_halo [ord::microns_to_dbu 1.08]
foreach x $clock_sites {
  set y $root_y
  foreach box $ram_boxes {
    if {[$box xMax] + $ram_halo > $x - $site_half_w && [$box xMin] - $ram_halo < $x + $site_half_w} {
      set y [expr {[$box yMax] + $ram_halo + $site_half_h + [ord::microns_to_dbu 0.54]}]
    }
  }
  if {$y + $site_half_h > $spine_y1 - $band} {
    error "no room for a clock site between the SRAMs and the output band"
  }
  set step [expr {$x < $root_x ? 108 : -108}]
  for {set tries 0} {$tries < 50} {incr tries} {
    set covered 0
    foreach box $fixed_cells {
      if {[$box xMax] > $x - $site_half_w && [$box xMin] < $x + $site_half_w
          && [$box yMax] > $y - $site_half_h && [$box yMin] < $y + $site_half_h} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      break
    }
    incr x $step
  }
  odb::dbBlockage_create $block [expr {$x - $site_half_w}] [expr {$y - $site_half_h}] \
    [expr {$x + $site_half_w}] [expr {$y + $site_half_h}]
}

# FIRST PLACEMENT
set density 0.6
global_placement -density $density -pad_left 1 -pad_right 1

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -incremental -density $density -pad_left 1 -pad_right 1

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# OWN CELLS
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "PLACE: %d cells of the top's own, %.0f um2" $cells $area]

write_db $out/2_place.odb
write_def $out/2_place.def
