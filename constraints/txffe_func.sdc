# the 112G grade's constraints set period_tx before reading this file
if {![info exists period_tx]} {
  set period_tx 941
}
set period_bc 3200
set period_cfg 4000
create_clock -name clk_tx -period $period_tx [get_ports clk_tx]
create_clock -name clk_bc -period $period_bc [get_ports clk_bc]
create_clock -name clk_cfg -period $period_cfg [get_ports clk_cfg]

# scan shifting is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode, which bypasses the reset synchronizers and opens the clock gates, is off in functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/txffe_common.sdc

source /opt/signoff/sdc.tcl
set clk_tx_mean [at_mean_arrival clk_tx]
set clk_bc_mean [at_mean_arrival clk_bc]
set clk_cfg_mean [at_mean_arrival clk_cfg]

# host symbols and DAC codes, through the lanes
set_input_delay {*}$clk_tx_mean -max 376 [get_ports {host_sym_*}]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports {host_sym_*}]
set_output_delay {*}$clk_tx_mean -max 330 [get_ports {dac_code_*}]
# The early edge of the analog row's window: every code stays dac_edge ps after the reference edge
# (a negative minimum output delay), so that at FF every code bit changes and settles within the
# window (specification, DAC timing at the analog row). Release 2.0's layouts meet 65 ps flat at FF
# with 8.8 ps to spare; the 112G grade's constraints set their own edge. The layout stages hold the
# codes to theirs, dac_window_pad ps after the reference.
if {![info exists dac_edge]} {
  set dac_edge 65
}
set dac_minimum [expr {-$dac_edge}]
if {[info exists ::dac_window_pad] && [info exists ::stage]} {
  set dac_minimum [expr {-$::dac_window_pad}]
}
set_output_delay {*}$clk_tx_mean -min $dac_minimum [get_ports {dac_code_*}]

# back channel, source-synchronous: counted from the clk_bc edge at its pin
set_input_delay -clock clk_bc -max 1600 [get_ports {bc_valid bc_data[*]}]
set_input_delay -clock clk_bc -min 0 [get_ports {bc_valid bc_data[*]}]

# configuration stream
set_input_delay {*}$clk_cfg_mean -max 2200 [get_ports {cfg_valid cfg_data[*]}]
set_input_delay {*}$clk_cfg_mean -min 0 [get_ports {cfg_valid cfg_data[*]}]
set_output_delay {*}$clk_cfg_mean -max 2200 [get_ports cfg_ready]
set_output_delay {*}$clk_cfg_mean -min 0 [get_ports cfg_ready]

# Scan ports carry nothing in this mode and are timed in shift. Each chain keeps its own clock
# and 100 ps, which leaves room for the 450 um of strip wire from the west edge to lane 7.
set tx_scan_in {}
set tx_scan_out {}
for {set bit 0} {$bit <= 32} {incr bit} {
  lappend tx_scan_in "scan_in\[$bit\]"
  lappend tx_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$clk_tx_mean -max 100 [get_ports $tx_scan_in]
set_input_delay {*}$clk_tx_mean -min 0 [get_ports $tx_scan_in]
set_output_delay {*}$clk_tx_mean -max 100 [get_ports $tx_scan_out]
set_output_delay {*}$clk_tx_mean -min 0 [get_ports $tx_scan_out]
set_input_delay {*}$clk_bc_mean -max 100 [get_ports {scan_in[33]}]
set_input_delay {*}$clk_bc_mean -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$clk_bc_mean -max 100 [get_ports {scan_out[33]}]
set_output_delay {*}$clk_bc_mean -min 0 [get_ports {scan_out[33]}]
set_input_delay {*}$clk_cfg_mean -max 100 [get_ports {scan_in[34]}]
set_input_delay {*}$clk_cfg_mean -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$clk_cfg_mean -max 100 [get_ports {scan_out[34]}]
set_output_delay {*}$clk_cfg_mean -min 0 [get_ports {scan_out[34]}]
