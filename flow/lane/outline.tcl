set level lane
source flow/lane/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
read_verilog $::env(FLOW_INPUT)
link_design $top

# Synthesized area by the cells' and memories' footprints, as the utilization target is measured.
# The Liberty areas, which synthesis reports, are smaller by the memories' 12 um2 or so.
set area [netlist_area]
set memories 0.0
foreach memory [block_macros] {
  set memories [expr {$memories + [um [[$memory getMaster] getWidth]] * [um [[$memory getMaster] getHeight]]}]
}
set liberty_area 0.0
foreach cell [get_cells *] {
  set liberty_area [expr {$liberty_area + [get_property [get_lib_cells -of_objects $cell] area]}]
}

# the outline that the sizing rule gives: whole sites and M5 tracks across, whole rows up
set core [expr {$area / $utilization}]
set width [snap [expr {sqrt($core / $aspect_ratio)}] 0.432]
set height [snap [expr {$core / $width}] $row_height]
puts [format "outline: synthesized area %.1f um2 (Liberty %.1f um2), memories %.1f um2, %.1f um2 at %.1f%%" \
  $area $liberty_area $memories $core [expr {100 * $utilization}]]
puts [format "outline: %.3f x %.3f um, die %.1f um2, %.2f%% utilization, aspect 1:%.2f" $width $height \
  [expr {$width * $height}] [expr {100 * $area / ($width * $height)}] [expr {$height / $width}]]

# what the outline has to hold: north band, slice rows, south band and the reserved M6 bands
set slice_pitch [expr {($height - $north_band - $south_band) / $slice_count}]
set period [band_period $height $band_period]
set bands [reserved_bands $height $band_period]
puts [format "outline: %d slices of %.3f um (%.1f rows) between a %.1f um north band and a %.1f um south band" \
  $slice_count $slice_pitch [expr {$slice_pitch / $row_height}] $north_band $south_band]
puts [format "outline: %d reserved M6 bands of %.3f um in a period of %.3f um (nominal %.2f um)" \
  [llength $bands] [expr {$period / 3}] $period $band_period]
if {[llength $outline] == 2} {
  lassign $outline frozen_width frozen_height
  puts [format "outline: frozen %.3f x %.3f um holds the synthesized area at %.2f%%" $frozen_width $frozen_height \
    [expr {100 * $area / ($frozen_width * $frozen_height)}]]
}
