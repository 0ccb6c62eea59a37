# PORT GROUPS
# In the order of the lane port table. The clocks go to the middle of the north edge, and
# the other groups are split into a west and an east half of about equal pin counts.
set port_groups {
  clocks    {clk_smp clk_h clk_q}
  resets    {rst_smp rst_h rst_q}
  strap     {lane_id*}
  sample    {smp_valid smp_i* smp_q*}
  exchange  {xo_data* xi_data*}
  neighbors {nb_valid nb_data*}
  result    {dout_valid dout_i* dout_q*}
  register  {reg_sel reg_wr reg_addr* reg_wdata* reg_ack reg_rdata*}
  scan      {scan_en scan_in* scan_out*}
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

set group_ports [dict create]
set placed {}
foreach {group patterns} $port_groups {
  set ports {}
  foreach pattern $patterns {
    set matches [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} \
      [lsearch -all -inline -glob $signal_ports $pattern]]
    if {$matches eq {}} {
      error "no lane port matches $pattern"
    }
    lappend ports {*}$matches
  }
  dict set group_ports $group $ports
  lappend placed {*}$ports
}
foreach port $signal_ports {
  if {$port ni $placed} {
    error "lane port $port is in no pin group"
  }
}

# WEST AND EAST HALVES
set side_groups [lrange [dict keys $group_ports] 1 end]
set total 0
foreach group $side_groups {
  incr total [llength [dict get $group_ports $group]]
}
set best_split 0
set best_gap $total
set running 0
for {set i 0} {$i < [llength $side_groups]} {incr i} {
  incr running [llength [dict get $group_ports [lindex $side_groups $i]]]
  set gap [expr {abs($total - 2 * $running)}]
  if {$gap < $best_gap} {
    set best_gap $gap
    set best_split [expr {$i + 1}]
  }
}
set west_groups [lrange $side_groups 0 [expr {$best_split - 1}]]
set east_groups [lrange $side_groups $best_split end]

# REGIONS ON THE NORTH EDGE
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set middle [expr {$die_width / 2.0}]
set clock_span 1.0
set region_of [dict create clocks [list [expr {$middle - $clock_span}] [expr {$middle + $clock_span}]]]

proc share_edge {groups group_ports from to} {
  set count 0
  foreach group $groups {
    incr count [llength [dict get $group_ports $group]]
  }
  set regions {}
  set start $from
  foreach group $groups {
    set end [expr {$start + ($to - $from) * [llength [dict get $group_ports $group]] / double($count)}]
    lappend regions $group [list $start $end]
    set start $end
  }
  return $regions
}
set region_of [dict merge $region_of \
  [share_edge $west_groups $group_ports $pin_corner_keepout [expr {$middle - $clock_span}]] \
  [share_edge $east_groups $group_ports [expr {$middle + $clock_span}] [expr {$die_width - $pin_corner_keepout}]]]

# TRACKS
# Pins alternate between the two layers, each on the next free track of its layer, so
# neighbours on one layer stand two pins apart.
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set free_tracks [dict create]
foreach layer $pin_layers {
  set xs {}
  foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX] {
    lappend xs [expr {$x / double($dbu)}]
  }
  dict set free_tracks $layer $xs
}

# The M5 supply straps end just under the pin strip. An M5 pin beside a strap pair can
# only be reached through M6, which the abstract closes there, so the M5 tracks within
# the keep-out of each pair take no pin.
set strap_width [dict get $m5_strap -width]
set pair_low [expr {[dict get $m5_strap -offset] - $strap_width / 2.0 - $strap_keepout}]
set pair_high [expr {$pair_low + 2 * $strap_width + [dict get $m5_strap -spacing] + 2 * $strap_keepout}]
set pitch [dict get $m5_strap -pitch]
set open_tracks {}
foreach x [dict get $free_tracks M5] {
  set offset [expr {fmod($x - $pair_low, $pitch)}]
  if {$offset > $pair_high - $pair_low} {
    lappend open_tracks $x
  }
}
dict set free_tracks M5 $open_tracks

set pin_index 0
foreach group [concat $west_groups clocks $east_groups] {
  lassign [dict get $region_of $group] from to
  set ports [dict get $group_ports $group]
  puts [format "pins %-9s %3d on the north edge from %.2f to %.2f um" $group [llength $ports] $from $to]
  set step [expr {($to - $from) / [llength $ports]}]
  set x $from
  foreach port $ports {
    set layer [lindex $pin_layers [expr {$pin_index % [llength $pin_layers]}]]
    set tracks [dict get $free_tracks $layer]
    set track [expr {[lsearch -sorted -real -bisect $tracks [expr {$x - 1e-6}]] + 1}]
    if {$track >= [llength $tracks] || [lindex $tracks $track] > $to} {
      error "no free $layer track for $port between $from and $to um"
    }
    place_pin -pin_name $port -layer $layer -location [list [lindex $tracks $track] $die_top] \
      -force_to_die_boundary
    dict set free_tracks $layer [lrange $tracks [expr {$track + 2}] end]
    set x [expr {$x + $step}]
    incr pin_index
  }
}
