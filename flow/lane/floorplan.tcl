# frozen outline; the width is a multiple of both the site and the M5 pitch, so that the lane's pins
# land on the top's tracks
if {[llength $outline] != 2} {
  error "the lane's outline is not frozen as {width height}: $outline"
}
lassign $outline width height
if {abs($width - [snap $width 0.432]) > 1e-6 || abs($height - [snap $height $row_height]) > 1e-6} {
  error "the outline $width x $height um is off the 0.432 um and row grid"
}
set synthesized [netlist_area]
puts [format "floorplan: outline %.3f x %.3f um, synthesized area %.1f um2 (%.1f%%)" $width $height \
  $synthesized [expr {100 * $synthesized / ($width * $height)}]]

# The rows stop one row short of the north and south edges, so that the rails' via stacks stay
# inside the outline and the view's obstructions end at the edge, where the top meets the pins.
set core_top [expr {$height - $core_inset}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_inset $width $core_top] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Memories in the north corners, pins facing the register block between them. The placer puts a
# macro's origin on the M4 pitch, rounding up, so the origin is rounded down here to stay in the core.
proc macro_row {top master} {
  set pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
  expr {floor(($top - [um [$master getHeight]]) / $pitch + 1e-9) * $pitch}
}
set history [find_macro fakeregfile_128x64]
set bank [find_macro fakeram_32x46]
set history_master [$history getMaster]
set bank_master [$bank getMaster]
place_macro -macro_name [$history getName] -orientation R0 \
  -location [list [expr {$width - [um [$history_master getWidth]]}] [macro_row $core_top $history_master]]
place_macro -macro_name [$bank getName] -orientation MY \
  -location [list 0 [macro_row $core_top $bank_master]]
foreach macro [list $history $bank] {
  $macro setPlacementStatus FIRM
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# clock at the centre of the north edge
place_pin -pin_name clk_tx -layer $pin_layer_vertical -location [list [expr {$width / 2}] $height] -force_to_die_boundary

# DAC codes along the south edge in code order, west to east
set dac_bits [llength [get_ports {dac_code[*]}]]
set dac_pitch [expr {($width - 2 * $pin_corner_margin) / ($dac_bits - 1)}]
for {set bit 0} {$bit < $dac_bits} {incr bit} {
  place_pin -pin_name "dac_code\[$bit\]" -layer $pin_layer_vertical \
    -location [list [expr {$pin_corner_margin + $bit * $dac_pitch}] 0] -force_to_die_boundary
}

# Exchange bits 2n+1:2n at the height of slice n, bits 101:100 at the south end and 103:102 at the
# north end of the slice rows, where the far copies of the word boundary are captured.
set slice_top [expr {$height - $north_band}]
set slice_pitch [expr {($slice_top - $south_band) / $slice_count}]
set pin_step [expr {4 * [um [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]]}]
for {set n 0} {$n <= $slice_count + 1} {incr n} {
  if {$n < $slice_count} {
    set y [expr {$slice_top - ($n + 0.5) * $slice_pitch}]
  } elseif {$n == $slice_count} {
    set y [expr {$south_band / 2}]
  } else {
    set y [expr {$slice_top + $slice_pitch}]
  }
  foreach {side x} [list west 0 east $width] {
    set offset -1.5
    foreach direction {in out} {
      foreach bit [list [expr {2 * $n}] [expr {2 * $n + 1}]] {
        place_pin -pin_name "${side}_sym_${direction}\[$bit\]" -layer $pin_layer_horizontal \
          -location [list $x [expr {$y + $offset * $pin_step}]] -force_to_die_boundary
        set offset [expr {$offset + 1}]
      }
    }
  }
}

# The rest of the north edge, between the memories, where the pin placer put them at release 1.0;
# they are frozen since.
set north_left [expr {[um [$bank_master getWidth]] + $macro_halo}]
set north_right [expr {$width - [um [$history_master getWidth]] - $macro_halo}]
set regions {}
foreach pattern {rst_n host_sym* reg_* rpt_* edge_* scan_en test_mode scan_in* scan_out*} {
  lappend regions [list $pattern top $north_left $north_right]
}
place_frozen_pins $frozen_pins $regions

# reserved M6 bands
foreach band [reserved_bands $height $band_period] {
  add_routing_blockage M6 0 [lindex $band 0] $width [lindex $band 1]
}

swap_scan_flops $scan_enable

source flow/lane/spares.tcl

report_design_area
