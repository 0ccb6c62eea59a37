# CLOCKS
# In shift the top's root muxes put scan_clk on all three clock pins. It is
# timed as one clock for each pin, all from the same source, so that the
# later arrival at the clk_h and clk_q pins can be given as source latency.
create_clock -name scan_clk -period 10000 [get_ports clk_smp]
create_clock -name scan_clk_h -period 10000 [get_ports clk_h]
create_clock -name scan_clk_q -period 10000 [get_ports clk_q]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ARRIVAL AT THE LANE PINS
# The top delays scan_clk into its clk_h and clk_q roots to match the
# divider, so scan_clk reaches the lane's clk_h and clk_q pins after its
# clk_smp pin. Lag and range are taken as in the functional constraints,
# from the shift sessions of the same runs. The corner is chosen as there,
# and the lane's timing views leave this out.
set pin_arrival_corner SS
if {[info exists ::SIGNOFF_CORNER]} {
  set pin_arrival_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set pin_arrival_corner $::env(SIGNOFF_CORNER)
}
set pin_lag [dict create SS {clk_h 56.1 clk_q 57.2} TT {clk_h 42.1 clk_q 42.2} FF {clk_h 33.8 clk_q 33.4}]
set lag_range [dict create SS {setup 70 hold 70} TT {setup 53 hold 53} FF {setup 43 hold 43}]
if {![info exists ::env(LANE_PIN_ARRIVAL)] || $::env(LANE_PIN_ARRIVAL) ne "none"} {
  dict for {pin lag} [dict get $pin_lag $pin_arrival_corner] {
    set_clock_latency -source $lag [get_clocks scan_$pin]
  }
  set range [dict get $lag_range $pin_arrival_corner]
  foreach {launch capture} {scan_clk scan_clk_h scan_clk_h scan_clk scan_clk scan_clk_q scan_clk_q scan_clk
                            scan_clk_h scan_clk_q scan_clk_q scan_clk_h} {
    set_clock_uncertainty -setup [expr {300 + [dict get $range setup]}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {10 + [dict get $range hold]}] -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# MODE
# Shift mode: every scan flop takes its SI input and the clock gates are held
# open by their test enable.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The log SRAM has a typical view only, so its cells get 10 %.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# As in func, the top drives every input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is timed with the 600 ps of the top's hop, as in func, on the
# scan clock of the pin whose registers it meets in func.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set smp_inputs [get_ports {rst_smp lane_id* smp_valid smp_i* smp_q* xi_data* nb_valid nb_data* scan_in*}]
set_input_delay {*}$scan -max 600 $smp_inputs
set_input_delay {*}$scan -min 0 $smp_inputs
set smp_outputs [get_ports {xo_data* dout_valid dout_i* dout_q* scan_out*}]
set_output_delay {*}$scan -max 600 $smp_outputs
set_output_delay {*}$scan -min 0 $smp_outputs

set scan_half [at_mean_arrival scan_clk_h]
set_input_delay {*}$scan_half -max 600 [get_ports rst_h]
set_input_delay {*}$scan_half -min 0 [get_ports rst_h]

set scan_quarter [at_mean_arrival scan_clk_q]
set quarter_inputs [get_ports {rst_q reg_sel reg_wr reg_addr* reg_wdata*}]
set quarter_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$scan_quarter -max 600 $quarter_inputs
set_input_delay {*}$scan_quarter -min 0 $quarter_inputs
set_output_delay {*}$scan_quarter -max 600 $quarter_outputs
set_output_delay {*}$scan_quarter -min 0 $quarter_outputs
