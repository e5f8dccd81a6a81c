source flow/lane/place.tcl
