# CORNER
# The slow corner unless a stage asks for another (SS, TT or FF). Cells come first,
# since the first library read sets the time unit (ps).
set lib_corner SS
if {[info exists ::env(LANE_CORNER)]} {
  set lib_corner $::env(LANE_CORNER)
}
set corner_libs {}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend corner_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${lib_corner}_nldm_*.lib*]
  }
}
lappend corner_libs $platform_dir/lib/NLDM/$sram_master.lib
foreach lib $corner_libs {
  read_liberty $lib
}
