set top txffe_lane
set asynchronous_inputs {}
set sdc constraints/lane_func.sdc
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                     $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib]

# pins as released in 1.0
set frozen_pins signoff/frozen/lane-1.0.def

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# Outline frozen at RTL freeze as {width height} in um. make lane-outline gives the one that the
# synthesized area would give at this utilization and aspect ratio, for a new freeze.
set outline {47.088 164.16}
set utilization 0.435
set aspect_ratio 3.5

# north band, slice rows and south band, keep-outs, in um
set north_band 40.0
set south_band 6.0
set slice_count 50
set macro_halo 2.0
set core_inset 0.27
set pin_corner_margin 1.0

# M6 bands repeat about every 18.2 um, nine over the lane, each a third of its period tall and
# between two pairs of straps
set band_period 18.2

# placement and scan
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_R
set scan_chain_count 4
set scan_enable scan_en
set synchronizer_first_stages {}

# memory clock pins that the RTL gates, as macro/pin; the floorplan check holds the tree to it
set gated_memory_clocks {}

# clock tree and repair, in ps
set clock_skew 20
set clock_slew 45
set setup_margin 10
set hold_margin 10
# power recovery keeps this much setup slack beyond the margin on every path it touches
set recover_band 10
set eco_hold_floor 5

# routing; M1 carries the cells' pins only
set route_bottom_layer M2
set route_top_layer M6

# M5 strap pairs (offset, pitch, width, spacing) and the room that edge pins leave them, in um
set m5_straps {0.3 5.4 0.12 0.072}
set strap_clearance 0.15
