source flow/txffe_final/floorplan.tcl
