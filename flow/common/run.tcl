set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set output $::env(FLOW_OUTPUT)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

source flow/$level/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source tools/hooks.tcl

if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
  read_db $::env(FLOW_INPUT)
} else {
  read_verilog $::env(FLOW_INPUT)
  link_design $top
}
set_dont_use $dont_use_cells

# port budgets count from the mean arrival at the registers once the tree is built
if {[info exists ::env(FLOW_CLOCK_TREE_BUILT)]} {
  set clock_tree_built 1
}
read_sdc $sdc
source $platform/setRC.tcl
# clock wires on M5, whose resistance the platform's default overstates
set_wire_rc -clock -layer M5
# the netlist has no tracks until the floorplan makes them
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

if {[file exists flow/$level/$stage.tcl]} {
  source flow/$level/$stage.tcl
} else {
  source flow/common/$stage.tcl
}

write_db $output.odb
write_def $output.def
