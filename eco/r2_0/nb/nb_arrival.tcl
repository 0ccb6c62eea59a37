set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set lanes {0 1 2 3 4 5 6 7}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
read_verilog $::env(TIMING_LANE_NETLIST)
read_verilog $::env(TIMING_TOP_NETLIST)
link_design -hier panaca_dfe
set ::clock_tree_built 1
proc read_parasitics {} {
  global lanes
  read_spef $::env(TIMING_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path u_lane$lane $::env(TIMING_LANE_SPEF)
  }
}
read_parasitics
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
read_parasitics

# LEAST ARRIVAL
# Each lane's frame is the mean early arrival at its registers of the clock
# that its clk_smp pin carries in this mode. In shift, scan_clk also reaches
# the registers behind the clk_h and clk_q pins, which arrive later, so the
# mean is later and the figure smaller than the lane's own reference.
set clock [expr {$mode eq "func" ? "clk_smp" : "scan_clk"}]
set results [open $::env(NB_RESULTS) w]
foreach lane $lanes {
  set sum 0.0
  set count 0
  foreach pin [get_pins u_lane$lane/*/CLK] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
    set value [get_property $pin arrival_min_rise]
    if {$value in {INF -INF}} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} {
    error "no $clock register in u_lane$lane"
  }
  set mean [expr {$sum / $count}]
  set least {}
  foreach pin [get_pins [list u_lane$lane/nb_data* u_lane$lane/nb_valid]] {
    foreach edge {rise fall} {
      set value [get_property $pin arrival_min_$edge]
      if {$value in {INF -INF ""}} continue
      if {$least eq {} || $value < $least} {
        set least $value
        set least_pin [get_full_name $pin]
      }
    }
  }
  if {$least eq {}} {
    error "no nb_data arrival at u_lane$lane"
  }
  puts $results [format "lane %d corner %s mode %s mean %.1f registers %d least %.1f at %s figure %.1f" \
    $lane $corner $mode $mean $count $least $least_pin [expr {$least - $mean}]]
}
puts $results "end"
close $results
