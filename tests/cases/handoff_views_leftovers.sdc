current_design dfe_lane
create_clock -name clk_smp -period 1000.0000 [get_ports {clk_smp}]
set_clock_uncertainty -setup 30.0000 clk_smp
set_propagated_clock [get_clocks {clk_smp}]
create_clock -name clk_h -period 2000.0000 -waveform {0.0000 500.0000} [get_ports {clk_h}]
set_clock_latency -source 66.6000 [get_clocks {clk_h}]
set_propagated_clock [get_clocks {clk_h}]
create_clock -name clk_q -period 4000.0000 -waveform {0.0000 500.0000} [get_ports {clk_q}]
set_propagated_clock [get_clocks {clk_q}]
set_clock_uncertainty -setup 111.0000 -from [get_clocks {clk_smp}] -to [get_clocks {clk_h}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_smp}]
set_case_analysis 0 [get_ports {scan_en}]
