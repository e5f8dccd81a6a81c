set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/common/platform.tcl
read_db $::env(FLOW_INPUT)

# port budgets count from the mean clock arrival on the routed wires
set clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
write_sdc $::env(FLOW_OUTPUT)
puts "outputs: [file tail $::env(FLOW_OUTPUT)] from [file tail $::env(FLOW_SDC)]"
