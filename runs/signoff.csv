name,figure,value
dfe_lane,bench_cycles,4386
dfe_lane,bench_throughput_gsps,8
dfe_lane,cell_area_um2,2362.25
dfe_lane,core_area_um2,5341.21
dfe_lane,die_area_um2,5341.21
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,2
dfe_lane,hold_slack_ns,0.005275
dfe_lane,period_ns,1
dfe_lane,power_mw,8.42406
dfe_lane,setup_slack_ns,0.042032
dfe_lane,synth_cells,13742
dfe_lane,timed_endpoints,10620
dfe_lane,wire_length_um,80787.5
panaca_dfe,bench_cycles,4386
panaca_dfe,bench_throughput_gsps,8
panaca_dfe,cell_area_um2,2699.27
panaca_dfe,core_area_um2,73873.9
panaca_dfe,die_area_um2,74463
panaca_dfe,excepted_endpoints,342
panaca_dfe,exceptions,10
panaca_dfe,hold_slack_ns,0.010284
panaca_dfe,max_delays_ns,2
panaca_dfe,period_ns,1
panaca_dfe,power_mw,85.7595
panaca_dfe,setup_slack_ns,0
panaca_dfe,synth_cells,7575
panaca_dfe,timed_endpoints,14426
panaca_dfe,wire_length_um,339182
