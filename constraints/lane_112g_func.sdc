# 112G grade: clk_tx at 1.12 GHz, and every constraint as the standard grade's but one budget
set clk_tx_period 892.8
source constraints/lane_func.sdc

# Reset, register writes and reports come from registers of the top's strip, which flat timing at SS
# puts at most about 210 ps after the lane's reference; at 892.8 ps the lane keeps 50 ps more of the
# period for the reset's fan-out than the standard grade's 500 ps leave it (specification, Port
# budgets).
set_input_delay {*}$clk_tx_mean -max 450 [get_ports {rst_n reg_valid reg_addr[*] reg_data[*] rpt_valid rpt_stamp[*] rpt_pos rpt_sign}]
