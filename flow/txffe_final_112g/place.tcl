source flow/txffe_112g/place.tcl
