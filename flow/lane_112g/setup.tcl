source flow/lane/setup.tcl

# 112G grade: clk_tx at 892.8 ps
set sdc constraints/lane_112g_func.sdc
set view_grade 112g

