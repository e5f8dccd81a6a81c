source flow/txffe_112g/cts.tcl
