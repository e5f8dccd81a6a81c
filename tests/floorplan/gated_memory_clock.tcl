# A copy of a routed lane with the bank's clock pin moved behind a register group's clock gate, as the
# tree step would leave it if it kept an RTL gate that the plan does not have. The floorplan check must
# fail on it.
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set gate [$block findInst u_regs.u_ctrl_gate.u_icg]
set gated_net [[$gate findITerm GCLK] getNet]
set bank [find_macro fakeram_32x46]
set pin [$bank findITerm clk]
puts "fault: [$bank getName]/clk moved from [[$pin getNet] getName] to [$gated_net getName]"
$pin disconnect
$pin connect $gated_net
write_db $::env(FLOW_OUTPUT)
