# CLOCKS
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

# The divided clocks are declared on the divider's clock buffers, ahead of
# the root muxes, so that each mux carries one clock. Each is a train of
# clk_smp pulses passed by a clock gate, high for half a clk_smp period, and
# both rise on the same clk_smp edge.
create_generated_clock -name clk_h -source [get_ports clk_smp] -edges {1 2 5} [get_pins u_clk_rst.u_h_buf.u_cell/Y]
create_generated_clock -name clk_q -source [get_ports clk_smp] -edges {1 2 9} [get_pins u_clk_rst.u_q_buf.u_cell/Y]

set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -setup 60 [get_clocks clk_h]
set_clock_uncertainty -setup 120 [get_clocks clk_q]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: the root muxes pass the functional clocks, every scan flop
# takes its D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The accumulator SRAMs have a typical view only, so their cells get 10 %.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# The ADC PHY and the SoC fabric drive each pin from a 4x buffer. An output
# sees about 30 um of wire at 0.15 fF/um and one input pin of the neighbor.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# clk_smp ports
# rst_n comes from the SoC reset controller synchronous to clk_smp and is
# timed like an ADC input.
set smp [at_mean_arrival clk_smp]
set smp_inputs [get_ports {adc_valid adc_data* rst_n}]
set smp_outputs [get_ports {out_valid out_data*}]
set_input_delay {*}$smp -max 450 $smp_inputs
set_input_delay {*}$smp -min 0 $smp_inputs
set_output_delay {*}$smp -max 500 $smp_outputs
set_output_delay {*}$smp -min 0 $smp_outputs

# The scan ports are idle in this mode. They are timed as clk_smp ports with
# a small outside share, so that the wire from the west edge to the farthest
# lane fits in the cycle and no path is left unconstrained.
set_input_delay {*}$smp -max 100 [get_ports scan_in*]
set_input_delay {*}$smp -min 0 [get_ports scan_in*]
set_output_delay {*}$smp -max 100 [get_ports scan_out*]
set_output_delay {*}$smp -min 0 [get_ports scan_out*]

# clk_cfg ports
# rst_cfg_n is synchronous to clk_cfg and timed like a register port input.
set cfg [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_wr cfg_addr* cfg_wdata* rst_cfg_n}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg -max 2500 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 2500 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# REGISTER PORT BRIDGE
# clk_cfg is asynchronous to the other clocks, and its only crossings are in
# cfg_bridge: the request level and the held address, direction and write
# data into clk_q, the acknowledge level and the held read data back, and
# reset_done from clk_smp into its synchronizer. Each level passes two
# destination flops, so the held words are read at least one destination
# period after they were launched.

# A 2 ns bound keeps every crossing path, held words included, well inside
# the clk_q period, so the words have settled before the level that
# qualifies them is seen.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_q]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks clk_cfg]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]

# Hold is not checked between unrelated clocks: the synchronizers and the
# handshake tolerate any arrival order.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_q]
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
