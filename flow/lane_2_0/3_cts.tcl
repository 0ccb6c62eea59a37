source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
set out $::env(LANE_PNR_DIR)
set_thread_count $thread_count

read_db $out/2_place.odb
set lib_corners $tree_corners
source $::env(LANE_FLOW)/libs.tcl
source $::env(LANE_FLOW)/timing.tcl
set block [ord::get_db_block]

# SRAM CLOCK PIN
# The tree builder would give the SRAM a branch of its own, balanced against nothing. Its
# clock pin is taken off before the tree and hung on a leaf of its own clock's register
# tree after it.
set register_clock_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
set sram_clock {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {"[$inst getName]/[[$iterm getMTerm] getName]" in $register_clock_pins} {
      lappend sram_clock $iterm
    }
  }
}
if {[llength $sram_clock] != 1} {
  error "expected one SRAM clock pin, found [llength $sram_clock]"
}
set sram_clock [lindex $sram_clock 0]
set sram_clock_root [$sram_clock getNet]
$sram_clock disconnect

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_limit
set ::clock_tree_built 1

# SRAM ON A LEAF OF ITS OWN
# The leaf nets below the SRAM's old clock net are those that reach register clock pins.
# The SRAM's clock pin loads as much as some forty of those, so it gets a leaf buffer of
# its own, of the same cell and fed from the same net as the leaf buffer that stands
# nearest to it.
set leaves [clock_leaf_nets $sram_clock_root $register_clock_pins]
if {$leaves eq {}} {
  error "no register leaf below [$sram_clock_root getName] for the SRAM clock"
}
lassign [$sram_clock getAvgXY] found pin_x pin_y
set nearest {}
foreach net $leaves {
  lassign [[clock_net_driver $net] getAvgXY] found x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$nearest eq {} || $distance < $nearest_distance} {
    set nearest $net
    set nearest_distance $distance
  }
}
set leaf_buffer [[clock_net_driver $nearest] getInst]
set feed [lindex [lmap pin [$leaf_buffer getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}] 0]
$sram_clock connect $feed
set dbu [$block getDefUnits]
insert_buffer -load_pins [list "[[$sram_clock getInst] getName]/[[$sram_clock getMTerm] getName]"] \
  -buffer_cell [[$leaf_buffer getMaster] getName] \
  -location [list [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]] \
  -buffer_name sram_clock_leaf -net_name sram_clock_leaf
puts [format "SRAM clock on a %s leaf of its own, fed from %s beside %s" \
  [[$leaf_buffer getMaster] getName] [$feed getName] [$leaf_buffer getName]]

# INSERTION
# Each tree comes out near 150 ps at SS. Buffers at its root, next to the clock pin,
# bring its registers' mean latency to the insertion that the clock plan asks for.
estimate_parasitics -placement
set_mode ss_func
dict for {clock target} $tree_insertion {
  pad_clock_root $clock [expr {$target + $tree_estimate_excess}] ss_func $clock_delay_buffer $clock_trim_cells
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean register latency once the tree stands, so both modes
# are read again.
foreach corner $lib_corners {
  set ::env(SIGNOFF_CORNER) $corner
  foreach mode {func shift} {
    set scene [string tolower $corner]_$mode
    read_sdc -mode $scene $::env(LANE_SDC_[string toupper $mode])
    set_mode $scene
    set_propagated_clock [all_clocks]
  }
}

# REPAIRS
# Both corners are loaded, so setup is repaired at SS and hold at FF in one pass.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
source $::env(LANE_FLOW)/reports.tcl
source $::env(LANE_FLOW)/clock_report.tcl
source $::env(LANE_FLOW)/stage_checks.tcl

write_db $out/3_cts.odb
write_def $out/3_cts.def
