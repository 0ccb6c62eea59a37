name,figure,value
dfe_lane,bench_cycles,4386
dfe_lane,bench_throughput_gsps,8
dfe_lane,cell_area_um2,2431.35
dfe_lane,core_area_um2,5341.21
dfe_lane,die_area_um2,5341.21
dfe_lane,excepted_endpoints,8
dfe_lane,exceptions,4
dfe_lane,hold_slack_ns,0.009865
dfe_lane,multicycles,3
dfe_lane,period_ns,1
dfe_lane,power_mw,8.44097
dfe_lane,setup_slack_ns,0.024912
dfe_lane,synth_cells,13641
dfe_lane,timed_endpoints,10620
dfe_lane,wire_length_um,81140.3
dfe_lane_1_1,bench_cycles,4386
dfe_lane_1_1,bench_throughput_gsps,8
dfe_lane_1_1,cell_area_um2,2588.88
dfe_lane_1_1,core_area_um2,5341.21
dfe_lane_1_1,die_area_um2,5341.21
dfe_lane_1_1,excepted_endpoints,0
dfe_lane_1_1,exceptions,2
dfe_lane_1_1,hold_slack_ns,0.0102
dfe_lane_1_1,period_ns,1
dfe_lane_1_1,power_mw,9.35727
dfe_lane_1_1,setup_slack_ns,0.021959
dfe_lane_1_1,synth_cells,14200
dfe_lane_1_1,timed_endpoints,11112
dfe_lane_1_1,wire_length_um,91300.4
dfe_lane_1_2,bench_cycles,4656
dfe_lane_1_2,bench_throughput_gsps,8
dfe_lane_1_2,cell_area_um2,2588.88
dfe_lane_1_2,core_area_um2,5341.21
dfe_lane_1_2,die_area_um2,5341.21
dfe_lane_1_2,excepted_endpoints,0
dfe_lane_1_2,exceptions,2
dfe_lane_1_2,hold_slack_ns,0.010169
dfe_lane_1_2,period_ns,1
dfe_lane_1_2,power_mw,9.41091
dfe_lane_1_2,setup_slack_ns,0.021922
dfe_lane_1_2,synth_cells,14285
dfe_lane_1_2,timed_endpoints,11120
dfe_lane_1_2,wire_length_um,92181.3
dfe_lane_2_0,bench_cycles,4811
dfe_lane_2_0,bench_throughput_gsps,8.811
dfe_lane_2_0,cell_area_um2,2552.45
dfe_lane_2_0,core_area_um2,5341.21
dfe_lane_2_0,die_area_um2,5341.21
dfe_lane_2_0,excepted_endpoints,0
dfe_lane_2_0,exceptions,2
dfe_lane_2_0,hold_slack_ns,0.005824
dfe_lane_2_0,period_ns,0.908
dfe_lane_2_0,power_mw,10.3085
dfe_lane_2_0,setup_slack_ns,0.001365
dfe_lane_2_0,synth_cells,14349
dfe_lane_2_0,timed_endpoints,11058
dfe_lane_2_0,wire_length_um,86196.4
dfe_lane_2_2,bench_cycles,4811
dfe_lane_2_2,bench_throughput_gsps,8.811
dfe_lane_2_2,bench_tone_after_db,18.9
dfe_lane_2_2,bench_tone_before_db,13.6
dfe_lane_2_2,cell_area_um2,2930.14
dfe_lane_2_2,core_area_um2,5341.21
dfe_lane_2_2,die_area_um2,5341.21
dfe_lane_2_2,excepted_endpoints,0
dfe_lane_2_2,exceptions,2
dfe_lane_2_2,hold_slack_ns,0.004109
dfe_lane_2_2,period_ns,0.908
dfe_lane_2_2,power_mw,11.1824
dfe_lane_2_2,setup_slack_ns,0.001002
dfe_lane_2_2,synth_cells,16792
dfe_lane_2_2,timed_endpoints,11858
dfe_lane_2_2,wire_length_um,98563.6
panaca_dfe,bench_cycles,4386
panaca_dfe,bench_throughput_gsps,8
panaca_dfe,cell_area_um2,2750.58
panaca_dfe,core_area_um2,73873.9
panaca_dfe,die_area_um2,74463
panaca_dfe,excepted_endpoints,342
panaca_dfe,exceptions,10
panaca_dfe,hold_slack_ns,0.010296
panaca_dfe,max_delays_ns,2
panaca_dfe,period_ns,1
panaca_dfe,power_mw,86.2072
panaca_dfe,setup_slack_ns,0
panaca_dfe,synth_cells,7575
panaca_dfe,timed_endpoints,14424
panaca_dfe,wire_length_um,338591
panaca_dfe_1_1,bench_cycles,4386
panaca_dfe_1_1,bench_throughput_gsps,8
panaca_dfe_1_1,cell_area_um2,2750.58
panaca_dfe_1_1,core_area_um2,73873.9
panaca_dfe_1_1,die_area_um2,74463
panaca_dfe_1_1,excepted_endpoints,342
panaca_dfe_1_1,exceptions,10
panaca_dfe_1_1,hold_slack_ns,0.010296
panaca_dfe_1_1,max_delays_ns,2
panaca_dfe_1_1,period_ns,1
panaca_dfe_1_1,power_mw,95.0042
panaca_dfe_1_1,setup_slack_ns,0
panaca_dfe_1_1,synth_cells,7575
panaca_dfe_1_1,timed_endpoints,14472
panaca_dfe_1_1,wire_length_um,338591
panaca_dfe_1_2,bench_cycles,4656
panaca_dfe_1_2,bench_throughput_gsps,8
panaca_dfe_1_2,cell_area_um2,2750.58
panaca_dfe_1_2,core_area_um2,73873.9
panaca_dfe_1_2,die_area_um2,74463
panaca_dfe_1_2,excepted_endpoints,342
panaca_dfe_1_2,exceptions,10
panaca_dfe_1_2,hold_slack_ns,0.010296
panaca_dfe_1_2,max_delays_ns,2
panaca_dfe_1_2,period_ns,1
panaca_dfe_1_2,power_mw,95.6847
panaca_dfe_1_2,setup_slack_ns,0
panaca_dfe_1_2,synth_cells,7575
panaca_dfe_1_2,timed_endpoints,14472
panaca_dfe_1_2,wire_length_um,338591
panaca_dfe_2_0,bench_cycles,4811
panaca_dfe_2_0,bench_throughput_gsps,8.811
panaca_dfe_2_0,cell_area_um2,2679.82
panaca_dfe_2_0,core_area_um2,73873.9
panaca_dfe_2_0,die_area_um2,74463
panaca_dfe_2_0,excepted_endpoints,342
panaca_dfe_2_0,exceptions,10
panaca_dfe_2_0,hold_slack_ns,0.012163
panaca_dfe_2_0,max_delays_ns,2
panaca_dfe_2_0,period_ns,0.908
panaca_dfe_2_0,power_mw,104.553
panaca_dfe_2_0,setup_slack_ns,0
panaca_dfe_2_0,synth_cells,7591
panaca_dfe_2_0,timed_endpoints,14476
panaca_dfe_2_0,wire_length_um,340552
panaca_dfe_2_1,bench_cycles,4811
panaca_dfe_2_1,bench_throughput_gsps,8.811
panaca_dfe_2_1,cell_area_um2,2752.57
panaca_dfe_2_1,core_area_um2,64665.2
panaca_dfe_2_1,die_area_um2,65216.3
panaca_dfe_2_1,excepted_endpoints,350
panaca_dfe_2_1,exceptions,10
panaca_dfe_2_1,hold_slack_ns,0.012357
panaca_dfe_2_1,max_delays_ns,2
panaca_dfe_2_1,period_ns,0.908
panaca_dfe_2_1,power_mw,104.516
panaca_dfe_2_1,setup_slack_ns,0
panaca_dfe_2_1,synth_cells,7591
panaca_dfe_2_1,timed_endpoints,14482
panaca_dfe_2_1,wire_length_um,348631
panaca_dfe_2_2,bench_cycles,4811
panaca_dfe_2_2,bench_throughput_gsps,8.811
panaca_dfe_2_2,bench_tone_after_db,18.9
panaca_dfe_2_2,bench_tone_before_db,13.6
panaca_dfe_2_2,cell_area_um2,2710.44
panaca_dfe_2_2,core_area_um2,64665.2
panaca_dfe_2_2,die_area_um2,65216.3
panaca_dfe_2_2,excepted_endpoints,350
panaca_dfe_2_2,exceptions,10
panaca_dfe_2_2,hold_slack_ns,0.012391
panaca_dfe_2_2,max_delays_ns,2
panaca_dfe_2_2,period_ns,0.908
panaca_dfe_2_2,power_mw,111.31
panaca_dfe_2_2,setup_slack_ns,0
panaca_dfe_2_2,synth_cells,7598
panaca_dfe_2_2,timed_endpoints,14484
panaca_dfe_2_2,wire_length_um,345932
