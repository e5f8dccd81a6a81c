source flow/txffe/setup.tcl

# 112G grade: clk_tx at 892.8 ps, on the 112G lane's views
set sdc constraints/txffe_112g_func.sdc
set view_grade 112g
set macro_lefs [list build/lane_112g/txffe_lane.lef]
set macro_libs [list build/lane_112g/txffe_lane_CORNER.lib]

# DAC window. The flow reads the codes' hold at FF about 30 ps worse than sign-off's timing of one
# corner a session (dac_code_5[107] of a layout without padding, at the ECO stage: -19.0 ps against
# an edge of 50 ps, where sign-off's timing gives +10.5), so holding them to the grade's delivered
# edge of 50 ps in the flow padded every code bit twice. The layout stages hold them to 20 ps, which
# with the repair's hold margin keeps them beyond the delivered edge.
set dac_window_pad 20

# The scan wire from the west edge to lane 7 ends the flow about 10 ps above zero, and sign-off's
# derate reads it about 14 ps worse, so the ECO stage repairs setup on the extracted wires up to 20 ps.
set eco_setup_floor 20

# Flat timing reads the paths from the top's ports and strip into the lanes up to 21 ps worse than
# the top does with the lanes' views, since the lanes' own clock paths take the derate there too
# (host_sym_6[91] into lane 6: +21.2 ps in the flow, +0.3 ps flat). Repair keeps 45 ps at SS, and hold
# 15 ps at FF for the same reason on the strip's own paths.
set setup_margin 45
set hold_margin 15
