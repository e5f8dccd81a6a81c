# the placed netlist for the equivalence check, without taps and without the scan outputs
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/common/platform.tcl
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_cell] $::env(EQ_NETLIST)
