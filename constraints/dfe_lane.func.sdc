# CLOCKS
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
create_clock -name clk_h -period 2000 -waveform {0 500} [get_ports clk_h]
create_clock -name clk_q -period 4000 -waveform {0 500} [get_ports clk_q]

# The top makes clk_h and clk_q from clk_smp pulses that two clock gates
# pass, so each is high for half a clk_smp period, and both rise on one
# clk_smp rising edge. The three are timed as one synchronous family.

set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -setup 60 [get_clocks clk_h]
set_clock_uncertainty -setup 120 [get_clocks clk_q]
set_clock_uncertainty -hold 10 [all_clocks]

# ARRIVAL AT THE LANE PINS
# The divider's gate, buffer and multiplexer bring clk_h and clk_q to the
# lane pins after clk_smp. The lag is the mean over the eight lanes and over
# the flat timing of runs flat-route-1 to flat-route-4, whose tops differ in
# their routing. Each divided clock has a trunk of its own at the top, so
# every crossing between two of the three clocks also takes the lag's range
# as uncertainty on top of its own: the late lag less the mean or the mean
# less the early lag, with the top's 5% derates, over every lane and those
# four runs, plus 2 ps.
# Sign-off reads one corner a session and names it in SIGNOFF_CORNER, and the
# layout flow does the same for each corner's modes. Synthesis, which gives
# no corner, times SS. The lane's timing views leave all of this out
# (LANE_PIN_ARRIVAL=none), because the top propagates its own clocks to the
# lane pins.
set pin_arrival_corner SS
if {[info exists ::SIGNOFF_CORNER]} {
  set pin_arrival_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set pin_arrival_corner $::env(SIGNOFF_CORNER)
}
set pin_lag [dict create SS {clk_h 65.7 clk_q 66.7} TT {clk_h 47.7 clk_q 47.7} FF {clk_h 37.0 clk_q 36.5}]
set lag_range [dict create SS {setup 56 hold 56} TT {setup 44 hold 44} FF {setup 37 hold 37}]
if {![info exists ::env(LANE_PIN_ARRIVAL)] || $::env(LANE_PIN_ARRIVAL) ne "none"} {
  dict for {clock lag} [dict get $pin_lag $pin_arrival_corner] {
    set_clock_latency -source $lag [get_clocks $clock]
  }
  set range [dict get $lag_range $pin_arrival_corner]
  foreach {launch capture setup} {clk_smp clk_h 60 clk_h clk_smp 30 clk_smp clk_q 120 clk_q clk_smp 30
                                   clk_h clk_q 120 clk_q clk_h 60} {
    set_clock_uncertainty -setup [expr {$setup + [dict get $range setup]}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {10 + [dict get $range hold]}] -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# MODE
# Functional mode: every scan flop takes its D input and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The log SRAM has a typical view only, so its cells get 10 %.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# The top's repeaters and clock buffers drive every input. The lane's timing
# views are written from a copy without this line, because a view would count
# the clock driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# One top repeater segment of about 50 um at 0.17 fF/um plus its input pin.
set_load 10 [all_outputs]

# PORT BUDGETS
# Every lane port is launched or captured by a register on the top's spine.
# The top's clock-to-output and repeated wire take 600 ps of each hop, and
# that part does not depend on the clock: a clk_q input can also end at a
# clk_smp or clk_h register, which leaves it one clk_smp or clk_h period.
source /opt/signoff/sdc.tcl

# clk_smp ports
# The scan ports are idle in this mode and are timed as clk_smp ports so that
# no path from them is left unconstrained.
set smp [at_mean_arrival clk_smp]
set smp_inputs [get_ports {rst_smp smp_valid smp_i* smp_q* xi_data* nb_valid nb_data* scan_in*}]
set smp_outputs [get_ports {xo_data* dout_valid dout_i* dout_q* scan_out*}]
set_input_delay {*}$smp -max 600 $smp_inputs
set_input_delay {*}$smp -min 0 $smp_inputs
set_output_delay {*}$smp -max 600 $smp_outputs
set_output_delay {*}$smp -min 0 $smp_outputs

# scan_in reaches only the SI pins of the chains' first flops, which scan_en
# at 0 leaves unused in this mode. Its setup is therefore given one more
# capture period, so that the crossing into a clk_h or clk_q flop does not
# squeeze it, and the hold check stays on its usual edge, as at every
# clocked port. The equivalence check of the lane, with scan_en held at 0,
# proves that no register depends on scan_in.
set_multicycle_path -setup -end 2 -from [get_ports scan_in*]
set_multicycle_path -hold -end 1 -from [get_ports scan_in*]

# lane_id is tied at the top right at the pin and never switches, so it has
# no hop delay, only that of the tie cell. It is timed on clk_smp so that no
# path from it is left unconstrained.
set_input_delay {*}$smp -max 50 [get_ports lane_id*]
set_input_delay {*}$smp -min 0 [get_ports lane_id*]

# clk_h ports
set half [at_mean_arrival clk_h]
set_input_delay {*}$half -max 600 [get_ports rst_h]
set_input_delay {*}$half -min 0 [get_ports rst_h]

# clk_q ports
set quarter [at_mean_arrival clk_q]
set quarter_inputs [get_ports {rst_q reg_sel reg_wr reg_addr* reg_wdata*}]
set quarter_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$quarter -max 600 $quarter_inputs
set_input_delay {*}$quarter -min 0 $quarter_inputs
set_output_delay {*}$quarter -max 600 $quarter_outputs
set_output_delay {*}$quarter -min 0 $quarter_outputs
