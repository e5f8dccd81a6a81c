# 112G grade: clk_tx at 1.12 GHz, every other constraint as the standard grade's
set clk_tx_period 892.8
source constraints/lane_func.sdc
