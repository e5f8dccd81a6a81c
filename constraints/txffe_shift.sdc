set period_tx 10000
set period_bc 10000
set period_cfg 10000
create_clock -name clk_tx -period $period_tx [get_ports clk_tx]
create_clock -name clk_bc -period $period_bc [get_ports clk_bc]
create_clock -name clk_cfg -period $period_cfg [get_ports clk_cfg]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/txffe_common.sdc

source /opt/signoff/sdc.tcl
set clk_tx_mean [at_mean_arrival clk_tx]
set clk_bc_mean [at_mean_arrival clk_bc]
set clk_cfg_mean [at_mean_arrival clk_cfg]

# scan chains: bits 31:0 are the lanes' chains and bit 32 the top's, all on clk_tx; bits 33 and 34
# are the clk_bc and clk_cfg chains
set tx_scan_in {}
set tx_scan_out {}
for {set bit 0} {$bit <= 32} {incr bit} {
  lappend tx_scan_in "scan_in\[$bit\]"
  lappend tx_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$clk_tx_mean -max 2000 [get_ports $tx_scan_in]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports $tx_scan_in]
set_output_delay {*}$clk_tx_mean -max 2000 [get_ports $tx_scan_out]
set_output_delay {*}$clk_tx_mean -min 0 [get_ports $tx_scan_out]
set_input_delay {*}$clk_bc_mean -max 2000 [get_ports {scan_in[33]}]
set_input_delay {*}$clk_bc_mean -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$clk_bc_mean -max 2000 [get_ports {scan_out[33]}]
set_output_delay {*}$clk_bc_mean -min 0 [get_ports {scan_out[33]}]
set_input_delay {*}$clk_cfg_mean -max 2000 [get_ports {scan_in[34]}]
set_input_delay {*}$clk_cfg_mean -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$clk_cfg_mean -max 2000 [get_ports {scan_out[34]}]
set_output_delay {*}$clk_cfg_mean -min 0 [get_ports {scan_out[34]}]

# functional ports keep their functional budgets
set_input_delay {*}$clk_tx_mean -max 376 [get_ports {host_sym_*}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {host_sym_*}]
set_output_delay {*}$clk_tx_mean -max 330 [get_ports {dac_code_*}]
set_output_delay {*}$clk_tx_mean -min 0 [get_ports {dac_code_*}]
# the back channel is not forwarded while shifting, so its budget counts from the mean arrival
set_input_delay {*}$clk_bc_mean -max 1600 [get_ports {bc_valid bc_data[*]}]
set_input_delay {*}$clk_bc_mean -min 0 [get_ports {bc_valid bc_data[*]}]
set_input_delay {*}$clk_cfg_mean -max 2200 [get_ports {cfg_valid cfg_data[*]}]
set_input_delay {*}$clk_cfg_mean -min 0 [get_ports {cfg_valid cfg_data[*]}]
set_output_delay {*}$clk_cfg_mean -max 2200 [get_ports cfg_ready]
set_output_delay {*}$clk_cfg_mean -min 0 [get_ports cfg_ready]
set_input_delay {*}$clk_tx_mean -max 500 [get_ports test_mode]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports test_mode]
