source flow/lane/pdn.tcl
