set level $::env(FLOW_LEVEL)
set reports $::env(FLOW_REPORTS)
set folder $::env(FLOW_OUTPUT)
file mkdir $reports $folder
set_thread_count $::env(THREADS)

source flow/$level/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
read_db $::env(FLOW_INPUT)

set clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
load_parasitics extraction

# The platform has one set of extraction rules, so every corner's parasitics are the same file.
foreach corner $corners {
  file copy -force $reports/parasitics.spef $folder/$top.$corner.spef
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final.$corner.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final.$corner.hold.rpt
}
write_verilog $folder/$top.v
write_sdc $folder/$top.sdc
report_clocks outputs
report_corners outputs
