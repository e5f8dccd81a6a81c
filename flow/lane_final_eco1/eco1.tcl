# the final lane takes the same change, on the cut points found in its own netlist
source flow/lane_eco1/eco1.tcl
