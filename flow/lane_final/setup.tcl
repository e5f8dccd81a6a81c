source flow/lane/setup.tcl

# floorplan, grid, pins and memories of the base lane, without its netlist
set base_floorplan build/lane_final/2_0_base.def
