set_thread_count $::env(TOP_THREADS)

# CORNERS
# A stage reads the corners that it names in top_corners (SS, FF), else the
# slow one. Cells come first, since the first library read sets the time unit.
if {![info exists top_corners]} {
  set top_corners SS
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs_of_corner [dict create]
foreach corner $top_corners {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
    }
  }
  foreach file $files {
    read_liberty $file
  }
  dict set libs_of_corner $corner $files
}

# MACROS
# The register file has one typical view only, so slack through it is an estimate.
read_liberty $lib_dir/fakeregfile_128x64.lib
dict for {corner files} $libs_of_corner {
  dict lappend libs_of_corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Each corner takes the lane's view of that corner (LANE_LIB at SS, LANE_LIB_FF at FF).
set lane_timed [expr {[info exists ::env(LANE_LIB)] && [file exists $::env(LANE_LIB)]}]
if {$lane_timed} {
  foreach corner $top_corners {
    set view [expr {$corner eq "SS" ? $::env(LANE_LIB) : [lindex [array get ::env LANE_LIB_$corner] 1]}]
    if {$view eq "" || ![file exists $view]} {
      error "dfe_lane has no timing view for corner $corner"
    }
    read_liberty $view
    dict lappend libs_of_corner $corner $view
  }
} else {
  puts "NOTE: dfe_lane has no timing view, so paths into and out of the lanes are not timed"
}
