# 112G grade: clk_tx at 1.12 GHz. The DAC codes' early edge is 50 ps after the reference: the
# grade's tops meet it flat at FF with 5 ps to spare, and with their last settle it bounds the window
# at FF to 75 ps (specification, DAC timing at the analog row). Every other constraint is the standard
# grade's.
set period_tx 892.8
set dac_edge 50
source constraints/txffe_func.sdc
