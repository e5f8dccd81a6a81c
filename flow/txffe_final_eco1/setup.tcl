source flow/txffe_final/setup.tcl

# the changed final lane's views; its outline and pins are release 1.1's
set macro_lefs [list build/lane_final_eco1/txffe_lane.lef]
set macro_libs [list build/lane_final_eco1/txffe_lane_CORNER.lib]
