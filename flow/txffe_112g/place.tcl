source flow/txffe/place.tcl
