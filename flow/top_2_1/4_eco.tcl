set top_corners {SS FF}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] vt_classes.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_PNR_DIR)

# DESIGN
read_db $out/4_route.odb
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
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
read_spef $out/4_route.spef

# The constraints are read again with the parasitics in, so that the port
# budgets count from the mean latency on extracted wires.
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]

# VIOLATIONS LEFT AFTER ROUTING
# A latch that borrows reads zero setup slack, so only endpoints below
# -0.05 ps count.
proc failing_ends {} {
  set ends {}
  foreach scene $::scenes {
    foreach delay {max min} {
      foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max -0.05] {
        lappend ends [list $scene $delay [get_full_name [get_property $path_end endpoint]] \
          [format %.1f [get_property $path_end slack]]]
      }
    }
  }
  return $ends
}

set before [failing_ends]
foreach end $before {
  puts "ECO: failing [join $end { }]"
}
puts "ECO: [llength $before] failing endpoints on the routed database"

# REPAIR ROUND
# Setup first with SLVT open, the nb_data and nb_valid cells held, then
# hold with LVT buffers. Only the nets of new, resized or moved cells lose
# their wires and are routed again, with every other wire kept.
if {[llength $before] > 0} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* *_ASAP7_75t_R}
  vt_hold 1
  repair_timing -setup -setup_margin 0
  vt_hold 0
  vt_nb_lvt "VT ECO"
  set_dont_use {*_ASAP7_75t_SL}
  repair_timing -hold -hold_margin 5
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]
        || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
  file mkdir $out/reports
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/reports/4_eco_drc.rpt
  puts "ECO: [llength $touched] nets routed again"
  global_connect
}

# OUTPUT
write_db $out/4_eco.odb
write_def $out/4_eco.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/4_eco.spef
read_spef $out/4_eco.spef
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
puts "ECO: [llength [failing_ends]] failing endpoints after the stage"
foreach scene $scenes {
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
vt_report [vt_classes] "VT ECO"

# REPORTS
set clock_report_stage 4_eco
source [file join [file dirname [info script]] clock_report.tcl]
