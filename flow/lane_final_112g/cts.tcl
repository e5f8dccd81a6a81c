source flow/lane_112g/cts.tcl
