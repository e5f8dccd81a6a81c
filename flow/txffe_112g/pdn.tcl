source flow/txffe/pdn.tcl
