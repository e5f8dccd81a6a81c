set top txffe
set asynchronous_inputs {rst_tx_n rst_bc_n rst_cfg_n}
set sdc constraints/txffe_func.sdc
set lane_master txffe_lane
set macro_lefs [list build/lane/txffe_lane.lef]
set macro_libs [list build/lane/txffe_lane_slow.lib]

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
set band_period 16.2

# placement and scan
set place_density 0.55
set scan_enable scan_en
set scan_chains {clk_tx 32 clk_bc 33 clk_cfg 34}
set synchronizer_first_stages {*u_sync_*stage1*}
