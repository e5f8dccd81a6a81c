name,figure,value
lane,bench_codes_per_cycle,50
lane,bench_latency_cycles,6
lane,cell_area_um2,3308.36
lane,core_area_um2,7704.54
lane,die_area_um2,7729.97
lane,excepted_endpoints,0
lane,exceptions,3
lane,hold_slack_ns,0.009079
lane,period_ns,0.941
lane,power_mw,28.0029
lane,setup_slack_ns,0.028938
lane,standard_cell_power_mw,15.6663
lane,synth_cells,17958
lane,timed_endpoints,14826
lane,wire_length_um,145925
lane_112g,bench_codes_per_cycle,50
lane_112g,bench_latency_cycles,6
lane_112g,cell_area_um2,3299.51
lane_112g,core_area_um2,7704.54
lane_112g,die_area_um2,7729.97
lane_112g,excepted_endpoints,8
lane_112g,exceptions,5
lane_112g,hold_slack_ns,0.008646
lane_112g,period_ns,0.8928
lane_112g,power_mw,29.4044
lane_112g,setup_slack_ns,0.027759
lane_112g,standard_cell_power_mw,16.5869
lane_112g,synth_cells,18023
lane_112g,timed_endpoints,14818
lane_112g,wire_length_um,144827
lane_eco1,bench_codes_per_cycle,50
lane_eco1,bench_latency_cycles,6
lane_eco1,cell_area_um2,3688.8
lane_eco1,core_area_um2,7704.54
lane_eco1,die_area_um2,7729.97
lane_eco1,excepted_endpoints,0
lane_eco1,exceptions,3
lane_eco1,hold_slack_ns,0.008322
lane_eco1,period_ns,0.941
lane_eco1,power_mw,31.164
lane_eco1,setup_slack_ns,0.034148
lane_eco1,synth_cells,18884
lane_eco1,timed_endpoints,19024
lane_eco1,wire_length_um,152615
lane_final,bench_codes_per_cycle,50
lane_final,bench_latency_cycles,6
lane_final,cell_area_um2,3613.1
lane_final,core_area_um2,7704.54
lane_final,die_area_um2,7729.97
lane_final,excepted_endpoints,0
lane_final,exceptions,3
lane_final,hold_slack_ns,0.008622
lane_final,period_ns,0.941
lane_final,placed_cells_of_estimate,0.884
lane_final,power_mw,29.1991
lane_final,setup_slack_ns,0.033371
lane_final,standard_cell_power_mw,16.8619
lane_final,synth_cells,19942
lane_final,timed_endpoints,15318
lane_final,wire_length_um,161343
lane_final_112g,bench_codes_per_cycle,50
lane_final_112g,bench_latency_cycles,6
lane_final_112g,cell_area_um2,3616.73
lane_final_112g,core_area_um2,7704.54
lane_final_112g,die_area_um2,7729.97
lane_final_112g,excepted_endpoints,8
lane_final_112g,exceptions,5
lane_final_112g,hold_slack_ns,0.009257
lane_final_112g,period_ns,0.8928
lane_final_112g,placed_cells_of_estimate,0.879333
lane_final_112g,power_mw,30.825
lane_final_112g,setup_slack_ns,0.030604
lane_final_112g,standard_cell_power_mw,18.007
lane_final_112g,synth_cells,19791
lane_final_112g,timed_endpoints,15310
lane_final_112g,wire_length_um,161511
lane_final_eco1,bench_codes_per_cycle,50
lane_final_eco1,bench_latency_cycles,6
lane_final_eco1,cell_area_um2,3978.34
lane_final_eco1,core_area_um2,7704.54
lane_final_eco1,die_area_um2,7729.97
lane_final_eco1,excepted_endpoints,0
lane_final_eco1,exceptions,3
lane_final_eco1,hold_slack_ns,0.008567
lane_final_eco1,period_ns,0.941
lane_final_eco1,power_mw,32.2865
lane_final_eco1,setup_slack_ns,0.038295
lane_final_eco1,synth_cells,21259
lane_final_eco1,timed_endpoints,19516
lane_final_eco1,wire_length_um,168100
txffe,bench_codes_per_cycle,400
txffe,bench_cycles,3799
txffe,bench_latency_cycles,6
txffe,bench_latency_spread_cycles,0
txffe,cell_area_um2,2004.72
txffe,core_area_um2,89291.5
txffe,die_area_um2,89782.8
txffe,excepted_endpoints,860
txffe,exceptions,17
txffe,hold_slack_ns,0.007876
txffe,max_delays_ns,18.141
txffe,period_ns,0.941
txffe,power_mw,229.161
txffe,setup_slack_ns,0.052133
txffe,synth_cells,7336
txffe,timed_endpoints,18967
txffe,wire_length_um,133148
txffe_112g,bench_codes_per_cycle,400
txffe_112g,bench_cycles,3887
txffe_112g,bench_latency_cycles,6
txffe_112g,bench_latency_spread_cycles,0
txffe_112g,cell_area_um2,1843.87
txffe_112g,core_area_um2,89291.5
txffe_112g,die_area_um2,89782.8
txffe_112g,excepted_endpoints,930
txffe_112g,exceptions,19
txffe_112g,hold_slack_ns,0.008832
txffe_112g,max_delays_ns,18.0928
txffe_112g,period_ns,0.8928
txffe_112g,power_mw,239.84
txffe_112g,setup_slack_ns,0.061982
txffe_112g,synth_cells,7321
txffe_112g,timed_endpoints,18865
txffe_112g,wire_length_um,132689
txffe_eco1,bench_codes_per_cycle,400
txffe_eco1,bench_cycles,3799
txffe_eco1,bench_latency_cycles,6
txffe_eco1,bench_latency_spread_cycles,0
txffe_eco1,cell_area_um2,1911.61
txffe_eco1,core_area_um2,89291.5
txffe_eco1,die_area_um2,89782.8
txffe_eco1,excepted_endpoints,860
txffe_eco1,exceptions,17
txffe_eco1,hold_slack_ns,0.009183
txffe_eco1,max_delays_ns,18.141
txffe_eco1,period_ns,0.941
txffe_eco1,power_mw,254.048
txffe_eco1,setup_slack_ns,0.117032
txffe_eco1,synth_cells,7340
txffe_eco1,timed_endpoints,18967
txffe_eco1,wire_length_um,131959
txffe_final,bench_codes_per_cycle,400
txffe_final,bench_cycles,3858
txffe_final,bench_latency_cycles,6
txffe_final,bench_latency_spread_cycles,0
txffe_final,cell_area_um2,2046.71
txffe_final,core_area_um2,89291.5
txffe_final,die_area_um2,89782.8
txffe_final,excepted_endpoints,860
txffe_final,exceptions,17
txffe_final,hold_slack_ns,0.006003
txffe_final,max_delays_ns,18.141
txffe_final,period_ns,0.941
txffe_final,power_mw,239.09
txffe_final,setup_slack_ns,0.037324
txffe_final,synth_cells,7336
txffe_final,timed_endpoints,18983
txffe_final,wire_length_um,135835
txffe_final_112g,bench_codes_per_cycle,400
txffe_final_112g,bench_cycles,3956
txffe_final_112g,bench_latency_cycles,6
txffe_final_112g,bench_latency_spread_cycles,0
txffe_final_112g,cell_area_um2,1851.91
txffe_final_112g,core_area_um2,89291.5
txffe_final_112g,die_area_um2,89782.8
txffe_final_112g,excepted_endpoints,930
txffe_final_112g,exceptions,19
txffe_final_112g,hold_slack_ns,0.007982
txffe_final_112g,max_delays_ns,18.0928
txffe_final_112g,period_ns,0.8928
txffe_final_112g,power_mw,251.359
txffe_final_112g,setup_slack_ns,0.061112
txffe_final_112g,synth_cells,7370
txffe_final_112g,timed_endpoints,18881
txffe_final_112g,wire_length_um,131942
txffe_final_eco1,bench_codes_per_cycle,400
txffe_final_eco1,bench_cycles,3858
txffe_final_eco1,bench_latency_cycles,6
txffe_final_eco1,bench_latency_spread_cycles,0
txffe_final_eco1,cell_area_um2,1864.45
txffe_final_eco1,core_area_um2,89291.5
txffe_final_eco1,die_area_um2,89782.8
txffe_final_eco1,excepted_endpoints,860
txffe_final_eco1,exceptions,17
txffe_final_eco1,hold_slack_ns,0.005397
txffe_final_eco1,max_delays_ns,18.141
txffe_final_eco1,period_ns,0.941
txffe_final_eco1,power_mw,263.007
txffe_final_eco1,setup_slack_ns,0.110198
txffe_final_eco1,synth_cells,7333
txffe_final_eco1,timed_endpoints,18983
txffe_final_eco1,wire_length_um,131642
