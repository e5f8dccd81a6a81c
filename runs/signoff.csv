name,figure,value
lane,bench_codes_per_cycle,50
lane,bench_latency_cycles,6
lane,cell_area_um2,3654.14
lane,core_area_um2,7704.54
lane,die_area_um2,7729.97
lane,excepted_endpoints,0
lane,exceptions,3
lane,hold_slack_ns,0.010575
lane,period_ns,0.941
lane,power_mw,31.0199
lane,setup_slack_ns,0.035098
lane,synth_cells,18789
lane,timed_endpoints,19022
lane,wire_length_um,153017
lane_final,bench_codes_per_cycle,50
lane_final,bench_latency_cycles,6
lane_final,cell_area_um2,3971.05
lane_final,core_area_um2,7704.54
lane_final,die_area_um2,7729.97
lane_final,excepted_endpoints,0
lane_final,exceptions,3
lane_final,hold_slack_ns,0.012128
lane_final,period_ns,0.941
lane_final,placed_cells_of_estimate,0.92163
lane_final,power_mw,32.4486
lane_final,setup_slack_ns,0.050223
lane_final,synth_cells,20867
lane_final,timed_endpoints,19514
lane_final,wire_length_um,171065
txffe,bench_codes_per_cycle,400
txffe,bench_cycles,3799
txffe,bench_latency_cycles,6
txffe,bench_latency_spread_cycles,0
txffe,cell_area_um2,1907.97
txffe,core_area_um2,89291.5
txffe,die_area_um2,89782.8
txffe,excepted_endpoints,860
txffe,exceptions,17
txffe,hold_slack_ns,0.007722
txffe,max_delays_ns,18.141
txffe,period_ns,0.941
txffe,power_mw,252.936
txffe,setup_slack_ns,0.091778
txffe,synth_cells,7319
txffe,timed_endpoints,18967
txffe,wire_length_um,135446
txffe_final,bench_codes_per_cycle,400
txffe_final,bench_cycles,3858
txffe_final,bench_latency_cycles,6
txffe_final,bench_latency_spread_cycles,0
txffe_final,cell_area_um2,1856.72
txffe_final,core_area_um2,89291.5
txffe_final,die_area_um2,89782.8
txffe_final,excepted_endpoints,860
txffe_final,exceptions,17
txffe_final,hold_slack_ns,0.010874
txffe_final,max_delays_ns,18.141
txffe_final,period_ns,0.941
txffe_final,power_mw,264.174
txffe_final,setup_slack_ns,0.098239
txffe_final,synth_cells,7438
txffe_final,timed_endpoints,18983
txffe_final,wire_length_um,131844
