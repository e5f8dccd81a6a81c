# One tree a clock. clk_tx enters at the centre of the north edge and runs along the strip to the
# lanes' clock pins and the strip's registers; the lanes' views give the insertion delay behind
# each pin, and the tree is balanced to it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew $clock_skew -max_slew $clock_slew -apply_ndr none
if {[info exists lane_clock_driver]} {
  source flow/common/lane_clock_driver.tcl
}
set_propagated_clock [all_clocks]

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
