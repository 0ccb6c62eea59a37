set top_corners {SS FF}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] vt_classes.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_PNR_DIR)

# DESIGN
read_db $out/3_cts.odb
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

# GLOBAL ROUTE
file mkdir $out/reports
global_route -congestion_report_file $out/reports/4_congestion.rpt -verbose

# REPAIRS ON GLOBAL ROUTES
# LVT to the margin, then SLVT only where a path still fails, as after the
# clock tree
estimate_parasitics -global_routing
repair_design
vt_hold 1
repair_timing -setup -setup_margin 5
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF* ICG* DLL*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 0
vt_hold 0
vt_nb_lvt "VT GROUTE"
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 10
vt_report [vt_classes] "VT GROUTE"
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
foreach scene $scenes {
  puts [format "GROUTE %s: setup %.1f ps, hold %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
write_db $out/4_groute.odb
write_def $out/4_groute.def

# REPORTS
set clock_report_stage 4_groute
source [file join [file dirname [info script]] clock_report.tcl]
