source flow/txffe/setup.tcl

# 112G grade: clk_tx at 892.8 ps, on the 112G lane's views
set sdc constraints/txffe_112g_func.sdc
set view_grade 112g
set macro_lefs [list build/lane_112g/txffe_lane.lef]
set macro_libs [list build/lane_112g/txffe_lane_CORNER.lib]

# DAC window. The codes are held to the grade's delivered edge as sign-off times it, and only on the
# extracted wires, since the estimated wires of the clock tree and repair stages put the reference
# register up to 9% late at FF.
unset dac_window_pad
set dac_hold_as_signoff 1

# The router's extraction keeps about two thirds of sign-off's coupling capacitance, which moves long
# wires' setup at SS by -28 to +15 ps against sign-off, so the ECO stage repairs setup on the extracted
# wires up to 20 ps.
set eco_setup_floor 20

# The lanes' views read paths across a lane pin within 3 ps of flat timing, so setup repair keeps the
# standard 30 ps. Hold repair keeps 11 ps, since the views may read 3 ps and the router 3 ps better than
# flat timing and sign-off, and flat hold at FF must keep 5 ps.
set setup_margin 30
set hold_margin 11

# Hold in shift too, on the extracted wires of the ECO stage. The router's extraction reads these paths
# up to 6.7 ps better than sign-off (test_mode to a reset synchronizer of the final top: +9.1 ps against
# +2.5), so shift repairs below 12 ps, up to 15 ps.
set eco_shift_sdc constraints/txffe_112g_shift.sdc
set eco_shift_hold_floor 12
set eco_shift_hold_margin 15

# Each lane clock pin is driven by the cell that the lanes' views assume at their clock pin, so that
# the pin's effective capacitance in the views is the one this driver sees (flow/common/view_arcs.tcl).
set lane_clock_driver BUFx8_ASAP7_75t_R
