set top_corners {SS FF}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] vt_classes.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_PNR_DIR)

# DESIGN
read_db $out/4_groute.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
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
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]

# WIRES AND CELLS
# The top routes signals up to M7. M8 and M9 carry the supply alone.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R *_ASAP7_75t_SL}

# DETAILED ROUTE
file mkdir $out/reports
set drc_report $out/reports/4_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report

# Signal nets that the router left shorted lose their wires and are routed
# again, since extraction refuses a layout with shorts.
proc shorted_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {match sources} [regexp -all -inline {violation type: Short\n\s*srcs: ([^\n]*)} $text] {
    if {[string match *inst:* $sources]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}
for {set round 1} {$round <= 2} {incr round} {
  set names [shorted_nets $drc_report]
  if {[llength $names] == 0} {
    break
  }
  puts "ROUTE: round $round routes [llength $names] shorted nets again: [join $names {, }]"
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
}
# ECO ON EXTRACTED WIRES
# One round of hold and setup repair on extracted parasitics, SLVT for setup
# alone. Sign-off's own extraction read hold up to 10 ps worse than the
# estimate on global routes, which left one FF hold miss without this stage.
# Nets of new or moved cells lose their wires and are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/4_route.spef
read_spef $out/4_route.spef
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
vt_hold 1
repair_timing -setup -setup_margin 5
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF* ICG* DLL*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 0
vt_hold 0
vt_nb_lvt "VT ROUTE"
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 10
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
puts "ECO: [llength $touched] nets routed again"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/4_route.spef
read_spef $out/4_route.spef
foreach scene $scenes {
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

write_db $out/4_route.odb
write_def $out/4_route.def

# REPORTS
set clock_report_stage 4_route
source [file join [file dirname [info script]] clock_report.tcl]
