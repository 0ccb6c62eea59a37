set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set lanes {0 1 2 3 4 5 6 7}

# LIBRARIES
# The SRAMs have one typical view, which serves every corner.
set corner_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend corner_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
lappend corner_libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
foreach file $corner_libs {
  read_liberty $file
}

# NETLISTS
read_verilog $::env(TIMING_LANE_NETLIST)
read_verilog $::env(TIMING_TOP_NETLIST)
link_design -hier panaca_dfe
foreach lane $lanes {
  if {[llength [get_cells -quiet u_lane$lane/*]] == 0} {
    error "u_lane$lane is missing or empty, so the lane netlist did not link"
  }
}
set ::clock_tree_built 1

proc read_parasitics {} {
  global lanes
  read_spef $::env(TIMING_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path u_lane$lane $::env(TIMING_LANE_SPEF)
  }
}

# The lane's SRAM takes the 10% derate of a typical-only view, as in the
# lane's own constraints, which the top's cannot name.
proc derate_lane_sram {} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
}
