source flow/txffe_112g/setup.tcl

# the 112G final lane's views; its outline and pins are the base lane's
set macro_lefs [list build/lane_final_112g/txffe_lane.lef]
set macro_libs [list build/lane_final_112g/txffe_lane_CORNER.lib]

# floorplan, grid, pins and lanes of the 112G base top, without its netlist
set base_floorplan build/txffe_final_112g/2_0_base.def
