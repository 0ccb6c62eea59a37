# SLOW CORNER
# Cells come first, since the first library read sets the time unit (ps).
set slow_libs {}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/$sram_master.lib
foreach lib $slow_libs {
  read_liberty $lib
}
