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
