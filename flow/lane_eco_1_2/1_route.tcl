source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
source $::env(LANE_ECO_FLOW)/eco_procs.tcl
source $::env(LANE_R12_REWIRE_PROC)
set out $::env(LANE_R12_DIR)
set_thread_count $::env(LANE_R12_THREADS)

# Shapes of a routed net, each a via with its origin or a layer with a box.
proc wire_shapes {wire} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set found {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend found [list via $via {*}[$shape getViaXY]]
    } else {
      lappend found [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# The router works in a scratch session read from the DEF, because routing on the
# database read back from the .odb crashes.
source $::env(LANE_FLOW)/lefs.tcl
read_def $out/e0_start.def
set block [ord::get_db_block]

# REWIRE
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_terminals $net]
}
set listed [apply_rewire $block $::env(LANE_R12_REWIRE)]

# CHANGED NETS
# A net is changed when it is new or its terminals differ from the start.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_terminals $net]} {
    lappend changed $net
  }
}
if {$changed eq {}} {
  error "the rewire list changes no net"
}
set changed_names [lmap net $changed {$net getName}]

# HELD LAYERS
# M6, V5 and the clock nets belong to the released layout and must not move.
set held_layers {M6 V5}
set faults {}
foreach net $changed {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    lappend faults "$name is a [$net getSigType] net"
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set layers {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      foreach box [[lindex $shape 1] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[lindex $shape 1] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer in $held_layers} {
      lappend faults "$name has $layer wiring in the start layout"
    }
  }
}
if {$faults ne {}} {
  error "held layers:\n[join $faults \n]"
}

# HELD NETS
# Every other net becomes special and keeps its wiring as special wires, which the
# routers treat as fixed shapes. Power nets are special already.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed_names} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "changed nets: [llength $changed] (the rewire list names [llength $listed]), $held nets held"

# SPACING
# Held clock wires lose their double-spacing rule as special wires, and a fix wire on
# the next track couples into the tree (clk_q insertion 7.3 ps later at SS in a trial).
# The fix nets are routed at three times the minimum spacing, which keeps them a track
# away from every held wire. The rule is dropped again before the DEF is written, since
# the released DEF has no such rule to refer to.
set fix_rule eco12_spaced
create_ndr -name $fix_rule -spacing {M2:M5 *3}
foreach name $changed_names {
  assign_ndr -ndr $fix_rule -net $name
}

# GLOBAL ROUTE
set route_layers M2-M5
set_routing_layers -signal $route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -verbose -congestion_report_file $out/reports/e1_congestion.rpt

# DETAILED ROUTE
# LANE_R12_ROUTE_ITERATIONS cuts the router short, for the failing case of the checks
# below.
set options {}
if {[info exists ::env(LANE_R12_ROUTE_ITERATIONS)]} {
  set options [list -droute_end_iter $::env(LANE_R12_ROUTE_ITERATIONS)]
}
detailed_route -output_drc $out/reports/e1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
  -verbose 1 {*}$options
set markers [drc_marker_count $out/reports/e1_route_drc.rpt]
set antennas [check_antennas -report_file $out/reports/e1_route_antennas.rpt]
puts "routed: $markers router violations, $antennas antenna violations"

foreach net $changed {
  $net setNonDefaultRule NULL
}

# CHANGED NET LIST
set file [open $out/e1_route.nets w]
puts $file [join [lsort $changed_names] \n]
close $file

if {$markers || $antennas} {
  write_def $out/e1_route.failed.def
  error "the changed nets routed with $markers router violations and $antennas antenna violations"
}
write_def $out/e1_route.def
