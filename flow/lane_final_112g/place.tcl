source flow/lane_112g/place.tcl
