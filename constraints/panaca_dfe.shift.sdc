# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: the four root muxes pass scan_clk, the divider holds, every scan
# flop takes its SI input and the clock gates are held open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The accumulator SRAMs have a typical view only, so their cells get 10 %.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
# The tester gets 30 % of the scan_clk period on every port.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set data_inputs [get_ports {adc_valid adc_data* rst_n cfg_req cfg_wr cfg_addr* cfg_wdata* rst_cfg_n scan_in*}]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
