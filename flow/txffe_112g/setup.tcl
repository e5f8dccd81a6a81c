source flow/txffe/setup.tcl

# 112G grade: clk_tx at 892.8 ps, on the 112G lane's views
set sdc constraints/txffe_112g_func.sdc
set view_grade 112g
set macro_lefs [list build/lane_112g/txffe_lane.lef]
set macro_libs [list build/lane_112g/txffe_lane_CORNER.lib]
