# CORNERS
# A stage reads the corners that it names in lib_corners (SS, TT or FF), else the one
# in LANE_CORNER, else the slow one. Cells come first, since the first library read
# sets the time unit (ps). The SRAM has one typical view, which every corner shares.
if {![info exists lib_corners]} {
  set lib_corners SS
  if {[info exists ::env(LANE_CORNER)]} {
    set lib_corners $::env(LANE_CORNER)
  }
}
set libs_of_corner [dict create]
foreach corner $lib_corners {
  set files {}
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib*]
    }
  }
  foreach file $files {
    read_liberty $file
  }
  dict set libs_of_corner $corner $files
}
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
read_liberty $sram_lib
dict for {corner files} $libs_of_corner {
  dict lappend libs_of_corner $corner $sram_lib
}

# The first corner is the stage's own, for scripts that time one corner.
set lib_corner [lindex $lib_corners 0]
set corner_libs [dict get $libs_of_corner $lib_corner]
