set platform $::env(PLATFORM_DIR)
set stage $::env(TIMING_STAGE)

# DESIGN
read_db $::env(TIMING_DB)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
  }
}
foreach sram {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_sdc $::env(TIMING_SDC)

# PARASITICS
# A routed stage is extracted. Before routing the wires are estimated from the
# placement, with clock wires at M5's values because the trees run on M5.
if {$stage in {4_route 5_final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(TIMING_SPEF)
  puts "PARASITICS $stage: extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(TIMING_SPEF)
  puts "PARASITICS $stage: estimated from the placement"
}

write_verilog $::env(TIMING_NETLIST)
