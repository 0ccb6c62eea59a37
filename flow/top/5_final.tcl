set top_corners {SS FF}
source [file join [file dirname [info script]] libraries.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_PNR_DIR)

# DESIGN
read_db $out/4_route.odb
set block [ord::get_db_block]

# FILL
# Filler cells of the tap's threshold flavor close every gap in the rows.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
