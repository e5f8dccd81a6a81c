source flow/lane/floorplan.tcl
