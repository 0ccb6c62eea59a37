name,figure,value
dfe_lane,bench_cycles,4386
dfe_lane,bench_throughput_gsps,8
dfe_lane,cell_area_um2,2384.85
dfe_lane,core_area_um2,5341.21
dfe_lane,die_area_um2,5341.21
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,2
dfe_lane,hold_slack_ns,0.007329
dfe_lane,period_ns,1
dfe_lane,power_mw,8.46612
dfe_lane,setup_slack_ns,0.04573
dfe_lane,synth_cells,13742
dfe_lane,timed_endpoints,10620
dfe_lane,wire_length_um,82010.1
