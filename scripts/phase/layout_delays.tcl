# LIBRARIES
# Cells of every threshold flavor at one corner, then the macros' views.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner [string toupper $::env(PHASE_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
  }
}
foreach view $::env(PHASE_LIBS) {
  read_liberty $view
}

# LAYOUT
# Delays need no constraints, so none are read and the ports see ideal slews.
read_db $::env(PHASE_DB)
read_spef $::env(PHASE_SPEF)

# NETLIST AND DELAYS
if {![file exists $::env(PHASE_NETLIST)]} {
  write_verilog $::env(PHASE_NETLIST)
}
write_sdf -divider . $::env(PHASE_SDF)
