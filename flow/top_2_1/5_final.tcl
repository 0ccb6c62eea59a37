set top_corners {SS FF}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] vt_classes.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_PNR_DIR)

# DESIGN
read_db $out/4_eco.odb
set block [ord::get_db_block]

# FILL
# Every row gap is filled, with decoupling cells where they fit, in LVT and
# SLVT, since a gap takes the flavor of its neighbors.
set fill_cells {}
foreach flavor {L SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement

# HAND-OFF VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/5_final.odb
write_def $out/5_final.def
write_verilog $out/5_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_final.spef

# TIMING ON EXTRACTED WIRES
# The constraints are read a second time once the parasitics are in, as
# sign-off reads them, so that the port budgets count from the mean latency
# on extracted wires.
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
read_spef $out/5_final.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
set clock_report_stage 5_final
source [file join [file dirname [info script]] clock_report.tcl]
vt_report [vt_classes] "VT FINAL"
report_check_types -max_slew -max_capacitance -max_fanout -violators
