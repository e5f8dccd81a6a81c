name,figure,value
lane,bench_codes_per_cycle,50
lane,bench_latency_cycles,6
lane,cell_area_um2,3170.06
lane,core_area_um2,6787.86
lane,die_area_um2,6811.89
lane,excepted_endpoints,0
lane,exceptions,3
lane,hold_slack_ns,0.009878
lane,period_ns,0.941
lane,power_mw,28.5387
lane,setup_slack_ns,0.049061
lane,synth_cells,16053
lane,timed_endpoints,16784
lane,wire_length_um,129038
txffe,bench_codes_per_cycle,400
txffe,bench_cycles,3649
txffe,bench_latency_cycles,6
txffe,bench_latency_spread_cycles,0
txffe,cell_area_um2,1859.37
txffe,core_area_um2,80415.1
txffe,die_area_um2,80884
txffe,excepted_endpoints,1022
txffe,exceptions,17
txffe,hold_slack_ns,0.00959
txffe,max_delays_ns,18.141
txffe,period_ns,0.941
txffe,power_mw,232.766
txffe,setup_slack_ns,0.056887
txffe,synth_cells,7330
txffe,timed_endpoints,18967
txffe,wire_length_um,128390
