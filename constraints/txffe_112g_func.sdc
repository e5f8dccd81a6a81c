# 112G grade: clk_tx at 1.12 GHz, every other constraint as the standard grade's
set period_tx 892.8
source constraints/txffe_func.sdc
