# the 112G grade's constraints set the period before reading this file
if {![info exists clk_tx_period]} {
  set clk_tx_period 941
}
create_clock -name clk_tx -period $clk_tx_period [get_ports clk_tx]

# scan shifting is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode, which holds the clock gates open, is off in functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/lane_common.sdc

source /opt/signoff/sdc.tcl
set clk_tx_mean [at_mean_arrival clk_tx]

# host symbols
set_input_delay {*}$clk_tx_mean -max 440 [get_ports {host_sym[*]}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {host_sym[*]}]

# DAC codes; the top's buffers, wire and clock offset to its pins come out of this (Port budgets)
set_output_delay {*}$clk_tx_mean -max 470 [get_ports {dac_code[*]}]
set_output_delay {*}$clk_tx_mean -min 0 [get_ports {dac_code[*]}]

# neighbour exchange; both lanes' parts, the channel and the clock between the lanes share one period
set_input_delay {*}$clk_tx_mean -max 490 [get_ports {west_sym_in[*] east_sym_in[*]}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {west_sym_in[*] east_sym_in[*]}]
set_output_delay {*}$clk_tx_mean -max 490 [get_ports {west_sym_out[*] east_sym_out[*]}]
set_output_delay {*}$clk_tx_mean -min 0 [get_ports {west_sym_out[*] east_sym_out[*]}]

# register write, reports and reset, registered at the top's strip
set_input_delay {*}$clk_tx_mean -max 500 [get_ports {rst_n reg_valid reg_addr[*] reg_data[*] rpt_valid rpt_stamp[*] rpt_pos rpt_sign}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {rst_n reg_valid reg_addr[*] reg_data[*] rpt_valid rpt_stamp[*] rpt_pos rpt_sign}]

# edge straps differ from lane to lane, so they are timed as inputs and not held by case analysis
set_input_delay {*}$clk_tx_mean -max 500 [get_ports {edge_west edge_east}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {edge_west edge_east}]

# Scan ports carry nothing in this mode and are timed in shift; they keep the 500 ps of the
# other ports that a register of the top's strip meets
set_input_delay {*}$clk_tx_mean -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_tx_mean -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_tx_mean -min 0 [get_ports {scan_out[*]}]
