set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Resets are asserted asynchronously and released through the synchronizers, so each port is
# bounded to one period of its domain instead of carrying a budget, and has no hold check.
set_max_delay $period_tx -ignore_clock_latency -from [get_ports rst_tx_n]
set_false_path -hold -from [get_ports rst_tx_n]
set_max_delay $period_bc -ignore_clock_latency -from [get_ports rst_bc_n]
set_false_path -hold -from [get_ports rst_bc_n]
set_max_delay $period_cfg -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# The configuration and back-channel FIFOs cross to clk_tx and back through gray pointers and
# two-stage synchronizers. Each direction is bounded to one clk_tx period, so that the pointer
# bits and the entry they guard arrive within one cycle of the fastest side; hold does not apply.
set_max_delay $period_tx -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_tx]
set_max_delay $period_tx -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_cfg]
set_max_delay $period_tx -ignore_clock_latency -from [get_clocks clk_bc] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_bc] -to [get_clocks clk_tx]
set_max_delay $period_tx -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_bc]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_bc]

# input drivers
# The top's timing views are written with view_without_drivers set, because the model would count
# the driver of the clock port into every arc.
if {![info exists ::view_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# output loads
set_load 4 [get_ports {dac_code_*}]
set_load 10 [get_ports {cfg_ready scan_out[*]}]
