# ARGUMENTS
set blackboxes {}
set macro_libs {}
set files {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    switch -- $key {
      blackbox { lappend blackboxes $value }
      macro_lib { lappend macro_libs $value }
      default { set $key $value }
    }
  } else {
    lappend files $word
  }
}
foreach key {top out sdc threads} {
  if {![info exists $key]} {
    error "synth.tcl needs top=, out=, sdc= and threads=, then blackbox=, macro_lib= and the RTL files; $key= is missing"
  }
}
set_thread_count $threads

# LIBRARIES
# Slow corner. LVT comes first and sets the units (ps, fF), SLVT is allowed
# where slack needs it, and the macros' views come last because their unit is ns.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# CELL CHOICE
# Flops must have a scan twin (SDFHx1 to x3 for DFFHQNx1 to x3), so the
# single-output and falling-edge flops, those with asynchronous controls and
# latches are barred. Flops stay LVT. Scan flops and clock gates come only from
# layout and from the RTL's wrappers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_SL
}

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the
# equivalence check and sign-off's register comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Kit cells that the RTL places (clock buffers, muxes and gates) stay as
# written, also a clock gate whose enable is constant.
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

# SYNTHESIS
file mkdir $out
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_wns > $out/wns.txt
write_netlist $out/$top.v
