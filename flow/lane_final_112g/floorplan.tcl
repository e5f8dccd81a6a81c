source flow/lane_final/floorplan.tcl
