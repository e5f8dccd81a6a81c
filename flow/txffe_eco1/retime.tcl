# The top of release 1.1 with the changed lane: release 1.1's routed database is timed with the
# changed lane's timing views on its extracted wires and written as the top of the change. Nothing
# of the top is placed, routed or repaired.
set level $::env(FLOW_LEVEL)
set reports $::env(FLOW_REPORTS)
set output $::env(FLOW_OUTPUT)
file mkdir $reports
set_thread_count $::env(THREADS)

source flow/$level/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
read_db $::env(FLOW_INPUT)

set clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
load_parasitics extraction
report_clocks retime
report_corners retime
report_stage retime

write_db $output.odb
write_def $output.def
