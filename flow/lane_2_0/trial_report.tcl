source $::env(LANE_FLOW)/settings.tcl
set out $::env(LANE_PNR_DIR)
set stage $::env(LANE_TRIAL_STAGE)
set reports $out/reports/trial_$stage
file mkdir $reports
set_thread_count $thread_count

read_db $out/$stage.odb
set lib_corners {SS FF}
source $::env(LANE_FLOW)/libs.tcl
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
source $::env(LANE_FLOW)/timing.tcl

# PARASITICS
# The global routes are not kept in the database, so a global-routed stage is
# routed again here with the stage's own adjustment, only for this report. The
# final stage has its extracted wires. ASAP7 has one set of extraction rules.
if {$stage eq "5_final"} {
  read_spef $out/dfe_lane.ss.spef
} elseif {$stage eq "4_groute"} {
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# WORST PATHS
# One path per endpoint, for the classes that trial_classes.py sorts them into.
report_checks -path_delay max -scenes ss_func -group_path_count 2000 -endpoint_path_count 1 \
  -format json > $reports/setup_ss_func.json
report_checks -path_delay min -scenes ff_func -group_path_count 2000 -endpoint_path_count 1 \
  -format json > $reports/hold_ff_func.json
report_checks -path_delay min -scenes ff_shift -group_path_count 200 -endpoint_path_count 1 \
  -format json > $reports/hold_ff_shift.json
report_checks -path_delay max -scenes ss_shift -group_path_count 200 -endpoint_path_count 1 \
  -format json > $reports/setup_ss_shift.json

# CLOCK PAIRS
# Every ordered pair of the three functional clocks, setup at SS and hold at FF,
# and the accumulators of the estimators from each launching clock.
foreach launch {clk_smp clk_h clk_q} {
  foreach capture {clk_smp clk_h clk_q} {
    set_mode ss_func
    report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -scenes ss_func \
      -format json > $reports/pair_${launch}_${capture}_ss.json
    set_mode ff_func
    report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min -scenes ff_func \
      -format json > $reports/pair_${launch}_${capture}_ff.json
  }
}
foreach launch {clk_q clk_h clk_smp} {
  set_mode ss_func
  report_checks -from [get_clocks $launch] -to [get_cells u_lms.acc*] -path_delay max -scenes ss_func \
    -format json > $reports/acc_from_${launch}_ss.json
  set_mode ff_func
  report_checks -from [get_clocks $launch] -to [get_cells u_lms.acc*] -path_delay min -scenes ff_func \
    -format json > $reports/acc_from_${launch}_ff.json
}

# The register write into the accumulators, launched by clk_q.
set_mode ss_func
report_checks -from [get_cells u_regs.coef_wr*] -to [get_cells u_lms.acc*] -path_delay max -scenes ss_func \
  -format json > $reports/acc_from_write_ss.json
set_mode ff_func
report_checks -from [get_cells u_regs.coef_wr*] -to [get_cells u_lms.acc*] -path_delay min -scenes ff_func \
  -format json > $reports/acc_from_write_ff.json

# PORTS
# Each port group against its budget, inputs to the first register and outputs
# from the last one.
set port_groups {
  rst_smp {rst_smp} rst_h {rst_h} rst_q {rst_q} lane_id {lane_id*} sample {smp_valid smp_i* smp_q*}
  xi_data {xi_data*} nb_data {nb_valid nb_data*} register_in {reg_sel reg_wr reg_addr* reg_wdata*}
  scan_in {scan_in*} xo_data {xo_data*} dout {dout_valid dout_i* dout_q*} register_out {reg_ack reg_rdata*}
  scan_out {scan_out*}
}
foreach {group patterns} $port_groups {
  set ports [get_ports $patterns]
  set direction [get_property [lindex $ports 0] direction]
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {delay scene} {max ss_func min ff_func} {
    set_mode $scene
    report_checks $from_to $ports -path_delay $delay -scenes $scene -format json \
      > $reports/port_${group}_$scene.json
  }
}

# POWER
# Switching at the default activity of the timer, at SS and FF with the
# SRAM's typical view.
foreach scene {ss_func ff_func} {
  set_mode $scene
  report_power -scene $scene > $reports/power_$scene.txt
}

# FANOUT
# Nets of 16 loads or more, for the fanout class.
set fanouts [open $reports/fanout.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= 16} {
    puts $fanouts "[$net getName] $loads"
  }
}
close $fanouts

# SIZE AND THRESHOLD VOLTAGES
set sizes [open $reports/size.txt w]
set dbu [[ord::get_db_block] getDefUnits]
set vt_count [dict create]
set cells 0
set cell_area 0.0
set core [[ord::get_db_block] getCoreArea]
set fixed_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag
  dict incr vt_count $tag
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $sizes [format "cells %d cell_area %.1f utilization %.1f" $cells $cell_area \
  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
dict for {tag count} $vt_count {
  puts $sizes [format "vt %s %d %.1f" $tag $count [expr {100.0 * $count / $cells}]]
}
close $sizes
puts "trial report of $stage in $reports"
