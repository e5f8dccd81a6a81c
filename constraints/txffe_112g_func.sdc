# 112G grade: clk_tx at 1.12 GHz. The DAC codes' early edge is 50 ps after the reference: the
# grade's tops meet it flat at FF with 5 ps to spare, and with their last settle it bounds the window
# at FF to 75 ps (specification, DAC timing at the analog row). The scan ports are timed in shift only,
# and every other constraint is the standard grade's.
set period_tx 892.8
set dac_edge 50
source constraints/txffe_func.sdc

# Scan ports carry no data while scan_en is 0, so their setup budgets are dropped in this mode and
# they are timed in shift. Each keeps its hold check as a clocked port. The routed, stitched netlists
# give the same codes with random scan inputs as with zeros (integration notes, Scan ports in func).
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

