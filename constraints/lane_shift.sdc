create_clock -name clk_tx -period 10000 [get_ports clk_tx]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/lane_common.sdc

source /opt/signoff/sdc.tcl
set clk_tx_mean [at_mean_arrival clk_tx]

# scan chains
set_input_delay {*}$clk_tx_mean -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_tx_mean -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_tx_mean -min 0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets
set_input_delay {*}$clk_tx_mean -max 440 [get_ports {host_sym[*]}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {host_sym[*]}]
set_output_delay {*}$clk_tx_mean -max 470 [get_ports {dac_code[*]}]
set_output_delay {*}$clk_tx_mean -min 0 [get_ports {dac_code[*]}]
set_input_delay {*}$clk_tx_mean -max 490 [get_ports {west_sym_in[*] east_sym_in[*]}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {west_sym_in[*] east_sym_in[*]}]
set_output_delay {*}$clk_tx_mean -max 490 [get_ports {west_sym_out[*] east_sym_out[*]}]
set_output_delay {*}$clk_tx_mean -min 0 [get_ports {west_sym_out[*] east_sym_out[*]}]
set_input_delay {*}$clk_tx_mean -max 500 [get_ports {rst_n reg_valid reg_addr[*] reg_data[*] rpt_valid rpt_stamp[*] rpt_pos rpt_sign}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {rst_n reg_valid reg_addr[*] reg_data[*] rpt_valid rpt_stamp[*] rpt_pos rpt_sign}]
set_input_delay {*}$clk_tx_mean -max 500 [get_ports {edge_west edge_east test_mode}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {edge_west edge_east test_mode}]
