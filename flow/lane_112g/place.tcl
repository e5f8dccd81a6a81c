global_placement -timing_driven -density $place_density
report_stage global_place

# code registers and their inverters onto their DAC pins' x, a bit a row and seven rows a code, the
# codes taking the output band's groups of rows in turn; the chains follow the moved registers
set block [ord::get_db_block]
set band_top [[lindex [[$block findRegion output_band] getBoundaries] 0] yMax]
set band_rows [lsort -integer -index 1 [lmap row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  expr {$y < $band_top ? [list $row $y] : [continue]}
}]]
set dac_bits [llength [get_ports {dac_code[*]}]]
set code_bits [expr {$dac_bits / $slice_count}]
set row_groups [expr {[llength $band_rows] / $code_bits}]
if {$row_groups < 1} {
  error "the output band has [llength $band_rows] rows, fewer than the $code_bits bits of a code"
}
set core [$block getCoreArea]
set moved 0
set farthest 0
set code_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^dac_code\[(\d+)\]$} [$bterm getName] -> bit]} continue
  lassign [lrange [output_cone [string map {[ \\[ ] \\]} [$bterm getName]]] end-1 end] inverter register
  if {![string match INV* [[$inverter getMaster] getName]]} {
    error "[$bterm getName] is driven by [[$inverter getMaster] getName] [$inverter getName], not an inverter"
  }

  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [lindex $band_rows [expr {($bit / $code_bits) % $row_groups * $code_bits + $bit % $code_bits}]] row y
  set site [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set register_width [[$register getMaster] getWidth]
  set width [expr {$register_width + [[$inverter getMaster] getWidth]}]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set x [expr {$row_x + ($x - $row_x) / $site * $site}]

  set old_x [lindex [inst_centre $register] 0]
  set farthest [expr {max($farthest, abs($old_x - $x - $register_width / 2))}]
  foreach inst [list $register $inverter] offset [list 0 $register_width] {
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    lappend code_cells $inst
  }
  incr moved
}
puts [format "place: %d code registers and their inverters moved onto their DAC pins, %d rows a code in %d groups, the farthest by %.1f um" \
  $moved $code_bits $row_groups [um $farthest]]

# four chains, each a loop from its north port down a quarter of the lane and back
set chains [split_by_x [scan_flops] $scan_chain_count]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [keep_off_chain_end [order_as_loop [lindex $chains $chain] south] $synchronizer_first_stages]
  stitch_scan_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops
}

buffer_all_ports $port_buffer
estimate_parasitics -placement
repair_design -case_ports
fence_output_band $south_band {}
detailed_placement

# improve_placement would pull the code registers back towards the logic that feeds them
foreach inst $code_cells {
  $inst setPlacementStatus FIRM
}
improve_placement
foreach inst $code_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_stage place
