set top_corners {SS FF}
source [file join [file dirname [info script]] libraries.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_PNR_DIR)

# DESIGN
read_db $out/2_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MODES AND SCENES
# Both modes at both corners in one session. The first scene is the one
# that the trunks and delays are measured in.
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set scenes {}
foreach corner $top_corners {
  foreach mode {func shift} {
    set scene [string tolower $corner]_$mode
    define_scene $scene -mode $mode -liberty [dict get $libs_of_corner $corner]
    lappend scenes $scene
  }
}
set_mode func

# WIRES AND CELLS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R *_ASAP7_75t_SL}

set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set segment_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set fine_buffer BUFx2_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# FLOORPLAN FIGURES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfe_lane" && [regexp {(\d+)$} [$inst getName] -> lane]} {
    set lane_inst($lane) $inst
    set lane_box($lane) [$inst getBBox]
  }
}
set spine_y0 [$lane_box(0) yMax]
set spine_y1 [$lane_box(7) yMin]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [expr {([$lane_box($column) xMin] + [$lane_box($column) xMax]) / 2}]
}
set boundaries {}
for {set column 0} {$column < 3} {incr column} {
  lappend boundaries [expr {([$lane_box($column) xMax] + [$lane_box([expr {$column + 1}]) xMin]) / 2}]
}

proc column_at {x} {
  set column 0
  foreach boundary $::boundaries {
    if {$x >= $boundary} {
      incr column
    }
  }
  return $column
}

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDefUnits])}]
}

proc new_buffer {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# A net takes its driver's name with _out added. A net and an instance of
# one name leave sign-off's parasitics check without the net's parasitics.
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_out]
}

# CLOCK BUFFER SITES
# Placement kept these free in the spine. The blockages go, and each buffer
# below takes the site nearest to where the plan puts it.
set clock_sites {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] > $spine_y0 && [$box yMax] < $spine_y1} {
    lappend clock_sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $clock_sites] != 7} {
  error "expected 7 clock buffer sites in the spine, found [llength $clock_sites]"
}

# The site nearest to x, and its own y moved by a row offset
proc clock_site {x offset} {
  set best [lindex $::clock_sites 0]
  foreach site $::clock_sites {
    if {abs([lindex $site 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $site
    }
  }
  return [list [lindex $best 0] [expr {[lindex $best 1] + $offset}]]
}

# CLOCK INPUT
# The clk_smp pin is on the south edge under the spine center, about 135 um
# from the root multiplexer. Two buffers split that climb in even steps.
set climb_net [[$block findBTerm clk_smp] getNet]
lassign [[$block findBTerm clk_smp] getFirstPinLocation] found pin_x pin_y
set mux_pin [[$block findInst u_clk_rst.u_smp_mux.u_cell] findITerm A1]
lassign [$mux_pin getAvgXY] found mux_x mux_y
foreach step {1 2} {
  set y [expr {$pin_y + ($mux_y - $pin_y) * $step / 3}]
  set buffer [new_buffer $tap_buffer clk_smp_climb_$step [list $pin_x $y]]
  set next [new_net clk_smp_climb_$step]
  $mux_pin disconnect
  [$buffer findITerm A] connect $climb_net
  [$buffer findITerm Y] connect $next
  $mux_pin connect $next
  set climb_net $next
}

# SINKS
# The sinks of each root net are sorted into the lane pins of each column,
# the lockup latches that take a lane's chain, the clock gates that stay at
# the root, and the register clock pins of each column's spine segment.
set roots [dict create clk_smp u_clk_rst.u_smp_mux.u_cell clk_h u_clk_rst.u_h_mux.u_cell \
  clk_q u_clk_rst.u_q_mux.u_cell]
dict for {clock mux} $roots {
  set root_net($clock) [[[$block findInst $mux] findITerm Y] getNet]
  for {set column 0} {$column < 4} {incr column} {
    set lane_sinks($clock,$column) {}
    set segment_sinks($clock,$column) {}
  }
  foreach iterm [$root_net($clock) getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "dfe_lane"} {
      regexp {(\d+)$} $name -> lane
      lappend lane_sinks($clock,[expr {$lane < 4 ? $lane : 7 - $lane}]) $iterm
    } elseif {[regexp {^scan_lockup_lane_(\d+)$} $name -> chain]} {
      set lane [expr {$chain / 2}]
      lappend lane_sinks($clock,[expr {$lane < 4 ? $lane : 7 - $lane}]) $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend segment_sinks($clock,[column_at $x]) $iterm
    }
  }
}

# TRUNKS
# Three equal trunks leave the root at the spine center. Each splits once
# into a west and an east branch and ends on four column taps, so that
# every tap sees the same wire and cells. A tap drives the clock pins of
# its column's two lanes and the root of its spine segment. clk_h and clk_q
# follow clk_smp by the divider's gate and buffer alone.
set trunk_nets {}
set trunk_row [dict create clk_smp 0.0 clk_h 1.08 clk_q -1.08]
set west_x [expr {($column_x(0) + $column_x(1)) / 2}]
set east_x [expr {($column_x(2) + $column_x(3)) / 2}]
set segment_nets {}
foreach clock {clk_smp clk_h clk_q} {
  set row [ord::microns_to_dbu [dict get $trunk_row $clock]]
  set trunk [new_buffer $trunk_buffer ${clock}_trunk [clock_site [expr {$center_x + [ord::microns_to_dbu 6]}] $row]]
  [$trunk findITerm A] connect $root_net($clock)
  set trunk_net [new_net ${clock}_trunk]
  [$trunk findITerm Y] connect $trunk_net
  lappend trunk_nets $trunk_net
  foreach side {west east} x [list $west_x $east_x] {
    set branch [new_buffer $trunk_buffer ${clock}_$side [clock_site $x $row]]
    [$branch findITerm A] connect $trunk_net
    set branch_net($side) [new_net ${clock}_$side]
    [$branch findITerm Y] connect $branch_net($side)
    lappend trunk_nets $branch_net($side)
  }
  for {set column 0} {$column < 4} {incr column} {
    set tap [new_buffer $tap_buffer ${clock}_tap$column [clock_site $column_x($column) $row]]
    [$tap findITerm A] connect $branch_net([expr {$column < 2 ? "west" : "east"}])
    set tap_net($clock,$column) [new_net ${clock}_tap$column]
    [$tap findITerm Y] connect $tap_net($clock,$column)
    lappend trunk_nets $tap_net($clock,$column)
    foreach iterm $lane_sinks($clock,$column) {
      $iterm disconnect
      $iterm connect $tap_net($clock,$column)
    }

    # Segment root at the middle of its registers
    set sinks $segment_sinks($clock,$column)
    if {[llength $sinks] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set segment [new_buffer $segment_buffer ${clock}_segment$column \
      [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]]
    [$segment findITerm A] connect $tap_net($clock,$column)
    set segment_net($clock,$column) [new_net ${clock}_segment$column]
    [$segment findITerm Y] connect $segment_net($clock,$column)
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $segment_net($clock,$column)
    }
    lappend segment_nets $segment_net($clock,$column)
    set segment_head($clock,$column) $segment
  }
}
# The trunks keep to M5 and M6 by the clock layer range. A wider rule is
# not given, since the router writes such wires at the least width as taper,
# and extraction then leaves the nets without parasitics.

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own. Their
# clock pins leave the gated correlation clock before the tree and go onto
# its leaf nets after it.
set gate [$block findInst u_corr_engine.u_gate.u_icg]
set gated_net [[$gate findITerm GCLK] getNet]
set sram_clocks {}
foreach iterm [$gated_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
  }
}
if {[llength $sram_clocks] != 8} {
  error "expected the read and write clocks of four SRAMs, found [llength $sram_clocks]"
}
foreach iterm $sram_clocks {
  $iterm disconnect
}

# SEGMENT TREES
# Each spine segment, the gated correlation clock and clk_cfg get a tree of
# their own below the nets that this script built.
set cfg_net [[[$block findInst u_clk_rst.u_cfg_mux.u_cell] findITerm Y] getNet]
set tree_nets [concat $segment_nets [list $gated_net $cfg_net]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $tree_buffers \
  -root_buf [lindex $tree_buffers end] -apply_ndr none
set ::clock_tree_built 1

# SRAMS ON THE GATED TREE
# The clock pins of each SRAM hang on a buffer of their own beside them,
# driven from the root net of the gated clock ahead of the tree's buffers, so
# that the SRAMs see the edge about one tree earlier than the registers that
# write them. That covers most of the 50 ps of hold that the SRAMs ask on
# their data pins, which on the leaves took two or three hold buffers on each
# of their 256 write data pins. One buffer for all four left 70 ps of wire.
set sram_pins [dict create]
foreach iterm $sram_clocks {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
set index 0
dict for {sram pins} $sram_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [new_buffer $segment_buffer clk_q_sram$index \
    [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]]
  [$buffer findITerm A] connect $gated_net
  set net [new_net clk_q_sram$index]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  incr index
}

# LATENCY MATCHING
# Registers of the top must see their clock when the lanes' registers do,
# which is the arrival at the lane pin plus the lane's own tree, as its view
# gives it. Buffers go ahead of each segment root and of the correlation
# gate, one at a time, until the mean latency of the registers behind them is
# within half a buffer of that target.
set_propagated_clock [all_clocks]
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
set measure_scene [lindex $scenes 0]

proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers and latches at and below a net
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[register_clock_pins [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

source [file join [file dirname [info script]] lane_tree.tcl]

proc pad_ahead {head_pin pins target scene master name} {
  set latency [mean_arrival $pins $scene]
  set start $latency
  set step 0.0
  set added 0
  while {$latency + $step / 2 < $target} {
    set inst [[$head_pin getInst] getName]
    set pin_name [[$head_pin getMTerm] getName]
    lassign [$head_pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $inst/$pin_name] \
      -location [list [microns $x] [expr {[microns $y] - 0.27 * ($added + 1)}]] \
      -buffer_name ${name}_delay -net_name ${name}_delay_out]
    set head_pin [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
    estimate_parasitics -placement
    set previous $latency
    set latency [mean_arrival $pins $scene]
    set step [expr {$latency - $previous}]
    incr added
    if {$added > 40} {
      error "$name: 40 delay buffers bring its latency only to $latency ps"
    }
  }
  return [list $start $latency $added]
}

# LAG OF THE DIVIDED CLOCKS AT THE LANE PINS
# The lane's constraints take clk_h and clk_q at its pins a fixed lag after
# clk_smp (pin_lag in the lane's SDC) with a range around it, and the lane
# is closed on those figures. The divider's gate, buffer and multiplexer
# make the top's lag about 13 ps longer than that at SS. The clk_smp trunk
# buffer therefore takes the size, of those listed, whose mean lag of the
# two divided clocks over the eight lanes comes nearest the lane's mean
# figure at SS. A buffer in front of the trunk would add about 23 ps, which
# overshoots. The top's own registers follow, because the segments below
# are padded to the lanes' arrival, and shift mode sees the same trunk.
set lane_sdc [open $::env(LANE_SDC)]
set lane_sdc_text [read $lane_sdc]
close $lane_sdc
if {![regexp {set pin_lag \[dict create ([^\]]*)\]} $lane_sdc_text -> pin_lag]} {
  error "$::env(LANE_SDC) gives no pin_lag"
}
set lane_lag [expr {([dict get $pin_lag SS clk_h] + [dict get $pin_lag SS clk_q]) / 2.0}]

proc clock_lag {clock scene} {
  set sum 0.0
  set pins [get_pins u_lane*/$clock]
  foreach pin $pins {
    regsub {/clk_[hq]$} [get_full_name $pin] /clk_smp smp_pin
    set sum [expr {$sum + [rise_arrival $pin $scene] - [rise_arrival [get_pins $smp_pin] $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc divided_lag {scene} {
  set sum 0.0
  set count 0
  foreach clock {clk_h clk_q} {
    foreach pin [get_pins u_lane*/$clock] {
      regsub {/clk_[hq]$} [get_full_name $pin] /clk_smp smp_pin
      set sum [expr {$sum + [rise_arrival $pin $scene] - [rise_arrival [get_pins $smp_pin] $scene]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set trunk_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set best {}
foreach size $trunk_sizes {
  replace_cell [get_cells clk_smp_trunk] [lindex [get_lib_cells */$size] 0]
  set lag_now [divided_lag $measure_scene]
  puts [format "LATENCY divided clocks at the lane pins with a %s clk_smp trunk: %.1f ps behind clk_smp" $size $lag_now]
  if {$best eq {} || abs($lag_now - $lane_lag) < abs([lindex $best 1] - $lane_lag)} {
    set best [list $size $lag_now]
  }
}
replace_cell [get_cells clk_smp_trunk] [lindex [get_lib_cells */[lindex $best 0]] 0]
puts [format "LATENCY divided clocks at the lane pins: %.1f ps behind clk_smp with a %s clk_smp trunk, lane's figure %.1f ps" \
  [lindex $best 1] [lindex $best 0] $lane_lag]

# SCAN CLOCK INTO THE DIVIDED ROOTS
# In func mode clk_h and clk_q reach their root multiplexers through the
# divider's gate and buffer, and both the lanes and the top registers are
# balanced with that delay in. In shift scan_clk enters the three
# multiplexers directly, which would leave the divided trees 70 ps early and
# split the registers into two groups. Buffers ahead of the scan input of the
# clk_h and clk_q multiplexers give scan_clk the same lag at the lane pins
# as in func, so every tree keeps its func balance in shift and the lanes
# see one lag in both modes.
set shift_scene [lsearch -inline $scenes *_shift]
foreach clock {clk_h clk_q} {
  set mux [dict get $roots $clock]
  set lag [clock_lag $clock $measure_scene]
  set head_pin [[$block findInst $mux] findITerm B1]
  set shift_lag [clock_lag $clock $shift_scene]
  set start $shift_lag
  set step 0.0
  set added 0
  while {$shift_lag + $step / 2 < $lag} {
    lassign [$head_pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $mux/B1] \
      -location [list [microns $x] [expr {[microns $y] - 0.27 * ($added + 1)}]] \
      -buffer_name ${clock}_scan_delay -net_name ${clock}_scan_delay_out]
    set head_pin [[$block findInst [get_full_name $buffer]] findITerm A]
    estimate_parasitics -placement
    set previous $shift_lag
    set shift_lag [clock_lag $clock $shift_scene]
    set step [expr {$shift_lag - $previous}]
    incr added
    if {$added > 20} {
      error "$clock: 20 delay buffers bring its scan clock lag only to $shift_lag ps"
    }
  }

  # The last step is about a quarter of the lag, which the lanes' window
  # cannot spare in shift. A smaller buffer is added where it brings the lag
  # nearer to that of func mode, and taken out again where it does not.
  lassign [$head_pin getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $fine_buffer -load_pins [get_pins $mux/B1] \
    -location [list [microns $x] [expr {[microns $y] - 0.27 * ($added + 1)}]] \
    -buffer_name ${clock}_scan_delay -net_name ${clock}_scan_delay_out]
  estimate_parasitics -placement
  set fine_lag [clock_lag $clock $shift_scene]
  if {abs($fine_lag - $lag) < abs($shift_lag - $lag)} {
    set head_pin [[$block findInst [get_full_name $buffer]] findITerm A]
    set shift_lag $fine_lag
    incr added
  } else {
    set inst [$block findInst [get_full_name $buffer]]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    [[$block findInst $mux] findITerm B1] disconnect
    [[$block findInst $mux] findITerm B1] connect $in_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    estimate_parasitics -placement
  }
  puts [format "LATENCY %s at the lane pins behind clk_smp: %.1f ps in func, %.1f ps in shift with %d delay buffers (%.1f ps before)" \
    $clock $lag $shift_lag $added $start]
}


foreach clock {clk_smp clk_h clk_q} {
  set lane_pins [get_pins u_lane*/$clock]
  set lane_arrival($clock) [mean_arrival $lane_pins $measure_scene]
  set lane_tree($clock) 0.0
  if {$lane_timed} {
    set slew 0.0
    foreach pin $lane_pins {
      set slew [expr {$slew + [get_property $pin slew_max_rise] / [llength $lane_pins]}]
    }
    set lane_tree($clock) [lane_tree_delay $::env(LANE_LIB) $clock $slew]
    puts [format "LATENCY %s lane pins: %.1f ps at %.1f ps slew, lane tree %.1f ps" $clock \
      $lane_arrival($clock) $slew $lane_tree($clock)]
  }
  set target($clock) [expr {$lane_arrival($clock) + $lane_tree($clock)}]

  # Sign-off holds the registers on port paths within 5% of the period of
  # their clock's mean arrival, and that mean counts the lockup latches at
  # the lane taps as well. clk_h has as many of those as segment registers,
  # so its segments are held at most that far above the mean of both, less
  # 20 ps for the last padding step and the routed wires. The lane's rst_h
  # pins, which these registers drive, keep more than a clk_h period of
  # setup slack.
  set lockups {}
  set registers 0
  for {set column 0} {$column < 4} {incr column} {
    foreach iterm $lane_sinks($clock,$column) {
      if {[string match scan_lockup_lane_* [[$iterm getInst] getName]]} {
        lappend lockups [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[info exists segment_net($clock,$column)]} {
      incr registers [llength [register_clock_pins $segment_net($clock,$column)]]
    }
  }
  if {[llength $lockups] > 0 && $registers > 0} {
    set allowed [expr {0.05 * [get_property [get_clocks $clock] period] - 20.0}]
    set ceiling [expr {[mean_arrival $lockups $measure_scene] \
      + $allowed * ($registers + [llength $lockups]) / double([llength $lockups])}]
    if {$ceiling < $target($clock)} {
      puts [format "LATENCY %s segments held at %.1f ps, under the lanes' %.1f ps, for %d lockup latches at the taps" \
        $clock $ceiling $target($clock) [llength $lockups]]
      set target($clock) $ceiling
    }
  }
  for {set column 0} {$column < 4} {incr column} {
    if {![info exists segment_net($clock,$column)]} {
      continue
    }
    set pins [register_clock_pins $segment_net($clock,$column)]
    lassign [pad_ahead [$segment_head($clock,$column) findITerm A] $pins $target($clock) $measure_scene \
      $delay_buffer ${clock}_segment$column] start latency added
    puts [format "LATENCY %s segment %d: %d registers, %.1f ps from the tree, %.1f ps with %d delay buffers, target %.1f ps" \
      $clock $column [llength $pins] $start $latency $added $target($clock)]
  }
}
# The engine's snapshot registers (s_i, s_q) take stage_data from clk_smp
# registers, a crossing whose clock paths part at the divider. Its derates
# and hold uncertainty need hold cells whatever the alignment, but the
# nominal lag between the two trees need not: the gated tree is brought to
# the mean latency of the stage_data registers, not to that of the lanes'
# clk_q registers. The padding sits ahead of the gate, so shift mode keeps
# the same alignment.
set snapshot_target [mean_arrival [get_pins -of_objects [get_cells u_corr_engine.stage_data*] -filter "name == CLK"] \
  $measure_scene]
set pins [register_clock_pins $gated_net]
lassign [pad_ahead [$gate findITerm CLK] $pins $snapshot_target $measure_scene $delay_buffer clk_q_gated] \
  start latency added
puts [format "LATENCY clk_q gated: %d registers, %.1f ps from the tree, %.1f ps with %d delay buffers, target %.1f ps (stage_data), lanes' clk_q %.1f ps" \
  [llength $pins] $start $latency $added $snapshot_target $target(clk_q)]

# clk_cfg is asynchronous in func mode, but in shift every tree carries
# scan_clk. Its tree is therefore brought to the mean latency of the clk_smp
# registers in shift, by buffers right behind its root multiplexer.
set smp_pins {}
for {set column 0} {$column < 4} {incr column} {
  if {[info exists segment_net(clk_smp,$column)]} {
    lappend smp_pins {*}[register_clock_pins $segment_net(clk_smp,$column)]
  }
}
set shift_target [mean_arrival $smp_pins $shift_scene]
set cfg_pins [register_clock_pins $cfg_net]
set latency [mean_arrival $cfg_pins $shift_scene]
set start $latency
set step 0.0
set added 0
lassign [[clock_net_driver $cfg_net] getAvgXY] found cfg_x cfg_y
while {$latency + $step / 2 < $shift_target} {
  insert_buffer -buffer_cell $delay_buffer -net [$cfg_net getName] \
    -location [list [microns $cfg_x] [expr {[microns $cfg_y] + 0.27 * ($added + 1)}]] \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delay_out
  estimate_parasitics -placement
  set previous $latency
  set latency [mean_arrival $cfg_pins $shift_scene]
  set step [expr {$latency - $previous}]
  incr added
  if {$added > 40} {
    error "clk_cfg: 40 delay buffers bring its latency in shift only to $latency ps"
  }
}
puts [format "LATENCY clk_cfg in shift: %d registers, %.1f ps from the tree, %.1f ps with %d delay buffers, target %.1f ps" \
  [llength $cfg_pins] $start $latency $added $shift_target]
detailed_placement

# The buffers that this script placed are held where they stand and their
# nets marked as clock nets, so that later repairs neither move them off
# their sites nor buffer the trunks as data.
foreach inst [$block getInsts] {
  if {[regexp {^clk_(smp|h|q|cfg)_(trunk|west|east|tap\d|segment\d|sram\d|climb_\d|gated_delay|segment\d_delay|scan_delay|delay)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
  }
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean register latency once the tree stands, so
# both modes are read again.
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]

# REPAIRS
# Both corners and both modes are loaded, so setup and hold are repaired in
# every scene at once. Setup repair first works to its margin with LVT
# alone. SLVT then goes only to paths that still fail, so that flops,
# lockup latches, slew repair, hold buffers and every path that LVT closes
# stay on LVT. The nb_data and nb_valid cells are held throughout.
estimate_parasitics -placement
repair_design
source [file join [file dirname [info script]] vt_classes.tcl]
vt_hold 1
repair_timing -setup -setup_margin 10
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF* ICG* DLL*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 0
vt_hold 0
vt_nb_lvt "VT CTS"
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 15
vt_report [vt_classes] "VT CTS"
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
set clock_report_stage 3_cts
source [file join [file dirname [info script]] clock_report.tcl]

write_db $out/3_cts.odb
write_def $out/3_cts.def
