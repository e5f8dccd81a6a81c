# clock wires on M5, whose resistance the platform's default overstates
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -max_skew 30
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival at the registers
set clock_tree_built 1
read_sdc $sdc

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/cts.skew.rpt
report_stage cts
