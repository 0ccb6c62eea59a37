set top_corners $::env(CORNER)
source [file join [file dirname [info script]] libraries.tcl]
set out $::env(TOP_PNR_DIR)
read_db $out/5_final.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
foreach mode {func shift} { define_scene $mode -mode $mode -liberty [dict get $libs_of_corner $::env(CORNER)] }
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/5_final.spef
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
foreach mode {func shift} { set_mode $mode; set_propagated_clock [all_clocks] }
set_mode func
foreach p $::env(PATHS) {
  report_checks -path_delay min -to [get_pins $p] -scene $::env(SCENE) -format full_clock_expanded -digits 1
}
