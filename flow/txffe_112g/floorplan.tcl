source flow/txffe/floorplan.tcl
