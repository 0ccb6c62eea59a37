set_thread_count $::env(TOP_THREADS)

# SLOW CORNER
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}

# MACROS
# The register file has one typical view only, so slack through it is an estimate.
read_liberty $lib_dir/fakeregfile_128x64.lib
set lane_timed [expr {[info exists ::env(LANE_LIB)] && [file exists $::env(LANE_LIB)]}]
if {$lane_timed} {
  read_liberty $::env(LANE_LIB)
} else {
  puts "NOTE: dfe_lane has no timing view, so paths into and out of the lanes are not timed"
}
