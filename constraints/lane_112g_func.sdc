# 112G grade: clk_tx at 1.12 GHz, and every constraint as the standard grade's but one budget and the
# scan ports, which are timed in shift only
set clk_tx_period 892.8
source constraints/lane_func.sdc

# Reset, register writes and reports come from registers of the top's strip, which flat timing at SS
# puts at most about 210 ps after the lane's reference; at 892.8 ps the lane keeps 50 ps more of the
# period for the reset's fan-out than the standard grade's 500 ps leave it (specification, Port
# budgets).
set_input_delay {*}$clk_tx_mean -max 450 [get_ports {rst_n reg_valid reg_addr[*] reg_data[*] rpt_valid rpt_stamp[*] rpt_pos rpt_sign}]

# Scan ports carry no data while scan_en is 0, so their setup budgets are dropped in this mode and
# they are timed in shift. Each keeps its hold check as a clocked port. The routed, stitched netlists
# give the same codes with random scan inputs as with zeros (integration notes, Scan ports in func).
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
