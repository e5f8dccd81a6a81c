source flow/lane/cts.tcl
