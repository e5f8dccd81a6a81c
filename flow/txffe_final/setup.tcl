source flow/txffe/setup.tcl

# the final lane's built views; its outline and pins are the base lane's
set macro_lefs [list build/lane_final/txffe_lane.lef]
set macro_libs [list build/lane_final/txffe_lane_built_CORNER.lib]

# floorplan, grid, pins and lanes of the base top, without its netlist
set base_floorplan build/txffe_final/2_0_base.def
