source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
source $::env(LANE_ECO_FLOW)/eco_procs.tcl
set out $::env(LANE_ECO_DIR)
set_thread_count $::env(LANE_ECO_THREADS)

read_db $out/e3_place.odb
set lib_corners $tree_corners
source $::env(LANE_FLOW)/libs.tcl
set ::clock_tree_built 1
source $::env(LANE_FLOW)/timing.tcl
set block [ord::get_db_block]
set start_cells [read_start_cells $out/e0_start.cells]
set start_nets [read_start_nets $out/e0_start.nets]

# CHANGED WIRES
# Every net whose terminals changed or moved loses its old wires, which the router
# would otherwise keep as they are, and gets a global route that fits its pins. New
# nets have no wires.
set rerouted 0
set changed [changed_nets $block $start_cells $start_nets]
global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [net_terminals $net]] > 1} {
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $out/reports/e4_congestion.rpt
puts "nets to route: $rerouted of [llength $changed] new or changed nets have two terminals or more"

# DETAILED ROUTE
# The router can stop on a pin without access point (DRT-1231) on a net that the ECO did
# not touch but whose neighbors it did. The nets that the message names, and those of
# the cells that touch a new cell, then lose their wires too, and the route runs once more.
if {[catch {detailed_route -output_drc $out/reports/e4_route_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "detailed route stopped: $message"
  set again {}
  foreach word [regexp -all -inline {[^\s'\"]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      lappend again $net
    }
  }
  set bin [expr {10 * [$block getDefUnits]}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $inst
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [list [expr {$x / $bin + $i}] [expr {$y / $bin + $j}]]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach neighbor [dict get $bins $key] {
          set other [$neighbor getBBox]
          if {[$other xMax] < [$box xMin] || [$other xMin] > [$box xMax]
              || [$other yMax] < [$box yMin] || [$other yMin] > [$box yMax]} {
            continue
          }
          foreach iterm [$neighbor getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
              lappend again [$iterm getNet]
            }
          }
        }
      }
    }
  }
  set again [lsort -unique $again]
  foreach net $again {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "detailed route again, with [llength $again] more nets unrouted"
  detailed_route -output_drc $out/reports/e4_route_drc.rpt -verbose 1
}
set markers [drc_marker_count $out/reports/e4_route_drc.rpt]
set antennas [check_antennas -report_file $out/reports/e4_route_antennas.rpt]
puts "routed: $markers router violations, $antennas antenna violations, $rerouted nets routed anew"
if {$markers || $antennas} {
  write_db $out/e4_route.failed.odb
  error "detailed routing left $markers violations and $antennas antenna violations"
}

write_db $out/e4_route.odb
