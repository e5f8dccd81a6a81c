set top txffe
set asynchronous_inputs {rst_tx_n rst_bc_n rst_cfg_n}
set sdc constraints/txffe_func.sdc
set lane_master txffe_lane
set macro_lefs [list build/lane/txffe_lane.lef]
# Laid out on the lane's models as the timer writes them, without the lane's derates (built views),
# so that the layout stays as released; the views written from this level read the lane's views.
set macro_libs [list build/lane/txffe_lane_built_CORNER.lib]

# pins as released in 1.0
set frozen_pins signoff/frozen/txffe-1.0.def

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M7

# lanes side by side along the south edge, top logic in a north strip; sizes in um
set lane_count 8
set channel 10.0
set side_margin 4.0
set south_margin 3.0
set strip_depth 30.0
set lane_halo 1.0

# the lane's M6 bands, continued through the channels
set band_period 18.2

# placement and scan
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_R
set scan_enable scan_en
set scan_chains {clk_tx 32 clk_bc 33 clk_cfg 34}
set synchronizer_first_stages {*u_sync_*stage1*}

# clock tree and repair, in ps
set clock_skew 20
set clock_slew 45
# sign-off's derate reads the scan wire from the west edge to lane 7 about 14 ps worse than the flow
set setup_margin 30
set hold_margin 10
# the fastest DAC codes are held back by this much in the layout stages (constraints/txffe_func.sdc)
set dac_window_pad 40
# power recovery keeps this much setup slack beyond the margin on every path it touches
set recover_band 10
set eco_hold_floor 5

# routing; M1 carries the cells' pins only
set route_bottom_layer M2
set route_top_layer M7

# M5 strap pairs (offset, pitch, width, spacing) and the room that edge pins leave them, in um
set m5_straps {0.3 5.4 0.12 0.072}
set strap_clearance 0.15
