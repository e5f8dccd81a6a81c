# the final top takes the same step with the changed final lane
source flow/txffe_eco1/retime.tcl
