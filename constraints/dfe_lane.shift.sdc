# CLOCKS
# In shift the top's root muxes put scan_clk on all three clock pins.
create_clock -name scan_clk -period 10000 [get_ports {clk_smp clk_h clk_q}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# ARRIVAL AT THE LANE PINS
# The top delays scan_clk into its clk_h and clk_q roots to match the
# divider, so scan_clk reaches the lane's clk_h and clk_q pins after its
# clk_smp pin, by the mean lag of the eight lanes in the flat timing of run
# flat-route-2. The range of that lag is left to the functional mode, whose
# crossing uncertainty covers the same register pairs. The corner is chosen
# as in the functional constraints.
set pin_arrival_corner SS
if {[info exists ::SIGNOFF_CORNER]} {
  set pin_arrival_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set pin_arrival_corner $::env(SIGNOFF_CORNER)
}
set pin_lag [dict create SS {clk_h 50.9 clk_q 48.9} TT {clk_h 38.1 clk_q 36.3} FF {clk_h 30.3 clk_q 28.7}]
if {![info exists ::env(LANE_PIN_ARRIVAL)] || $::env(LANE_PIN_ARRIVAL) ne "none"} {
  dict for {pin lag} [dict get $pin_lag $pin_arrival_corner] {
    set_clock_latency -source -clock [get_clocks scan_clk] $lag [get_ports $pin]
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
# Every port is timed on scan_clk with the 600 ps of the top's hop, as in func.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set data_inputs [get_ports {rst_smp rst_h rst_q lane_id* smp_valid smp_i* smp_q* xi_data* nb_valid nb_data* reg_sel reg_wr reg_addr* reg_wdata* scan_in*}]
set_input_delay {*}$scan -max 600 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 600 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
