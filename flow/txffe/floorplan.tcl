set lane_lef [[ord::get_db] findMaster $lane_master]
set lane_width [um [$lane_lef getWidth]]
set lane_height [um [$lane_lef getHeight]]

# outline
set width [snap [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel + 2 * $side_margin}] 0.432]
set height [snap [expr {$south_margin + $lane_height + $strip_depth}] $row_height]
puts [format "floorplan: outline %.3f x %.3f um, lanes %.3f x %.3f um" $width $height $lane_width $lane_height]
# The rows stop two rows short of the south and north edges: a rail on the die edge is cut to half
# its width, and the DAC port buffers on it dropped 19.6 mV on VSS at sign-off (2.8%).
set edge_inset [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $edge_inset $width [expr {$height - $edge_inset}]] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# lanes west to east, in one orientation
set lanes {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] eq $lane_master && [regexp {u_lane_([0-9]+)$} [$inst getName] -> index]} {
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] { lindex $item 1 }]
if {[llength $lanes] != $lane_count} {
  error "found [llength $lanes] lanes, not $lane_count"
}
set index 0
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -orientation R0 \
    -location [list [expr {$side_margin + $index * ($lane_width + $channel)}] $south_margin]
  $lane setPlacementStatus FIRM
  incr index
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# clock at the centre of the north edge
place_pin -pin_name clk_tx -layer $pin_layer_vertical -location [list [expr {$width / 2}] $height] -force_to_die_boundary

# DAC codes straight below the lane pins that drive them
set index 0
foreach lane $lanes {
  lassign [$lane getOrigin] lane_x lane_y
  foreach mterm [$lane_lef getMTerms] {
    if {![regexp {^dac_code\[([0-9]+)\]$} [$mterm getName] -> bit]} continue
    set box [$mterm getBBox]
    set x [um [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name "dac_code_$index\[$bit\]" -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  }
  incr index
}

# Host symbols above their lanes, and the slow clocks, resets, streams and test ports on the west
# edge above the lanes, where the pin placer put them at release 1.0; they are frozen since.
set regions {}
set index 0
foreach lane $lanes {
  lassign [$lane getOrigin] lane_x lane_y
  lappend regions [list "host_sym_$index\[*\]" top [um $lane_x] [expr {[um $lane_x] + $lane_width}]]
  incr index
}
set strip_bottom [expr {$south_margin + $lane_height + $lane_halo}]
foreach pattern {clk_bc clk_cfg rst_* bc_* cfg_* scan_en test_mode scan_in* scan_out*} {
  lappend regions [list $pattern left $strip_bottom $height]
}
place_frozen_pins $frozen_pins $regions

# reserved M6 bands through the lanes and the channels
foreach band [reserved_bands $lane_height $band_period] {
  add_routing_blockage M6 0 [expr {$south_margin + [lindex $band 0]}] $width [expr {$south_margin + [lindex $band 1]}]
}

swap_scan_flops $scan_enable

source flow/txffe/spares.tcl

report_design_area
