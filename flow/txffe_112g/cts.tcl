source flow/txffe/cts.tcl
