set memory_clocks [detach_macro_clocks]

# The clock enters at the centre of the north edge and the tree grows from there; its skew bound
# keeps the port registers well inside the specification's window around the mean arrival. The
# buffers stop at BUFx6f: the larger ones cost more of the tree's power than their drive saves.
clock_tree_synthesis -root_buf BUFx8_ASAP7_75t_R -buf_list {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R} \
  -max_skew $clock_skew -max_slew $clock_slew -apply_ndr none
set_propagated_clock [all_clocks]

# The trunk runs from the pin straight down the lane's centre line: the root buffer moves onto that
# line at the height the builder chose for it.
centre_root clk_tx
hang_on_tree $memory_clocks BUFx12f_ASAP7_75t_R
detailed_placement

# port budgets now count from the mean arrival at the registers
set clock_tree_built 1
read_sdc $sdc
load_parasitics placement
report_corners cts_built

repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

load_parasitics placement
report_clocks cts
report_corners cts
report_stage cts
