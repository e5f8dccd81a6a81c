source flow/lane_112g/setup.tcl

# floorplan, grid, pins and memories of the 112G base lane, without its netlist
set base_floorplan build/lane_final_112g/2_0_base.def
