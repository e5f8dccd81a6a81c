# Spare groups in three columns, seven rows of them over the slice rows and one in the south band, and
# four between the memories, two by two. The south band's groups join its fence.
source flow/common/spares.tcl

lassign $outline width height
set slice_top [expr {$height - $north_band}]
set columns [list [expr {$width / 6}] [expr {$width / 2}] [expr {5 * $width / 6}]]
set points {}
for {set row 0} {$row < 7} {incr row} {
  foreach x $columns {
    lappend points [list $x [expr {$south_band + ($row + 0.5) * ($slice_top - $south_band) / 7}]]
  }
}
foreach x $columns {
  lappend points [list $x [expr {$south_band / 2}]]
}
set west [um [[[find_macro fakeram_32x46] getBBox] xMax]]
set east [um [[[find_macro fakeregfile_128x64] getBBox] xMin]]
foreach y [list [expr {$slice_top + $north_band / 3}] [expr {$slice_top + 2 * $north_band / 3}]] {
  foreach x [list [expr {$west + ($east - $west) / 3}] [expr {$west + 2 * ($east - $west) / 3}]] {
    lappend points [list $x $y]
  }
}
set spares [place_spare_grid $points {clk_tx}]

fence_output_band $south_band [lmap inst $spares {
  expr {[um [lindex [$inst getLocation] 1]] < $south_band ? $inst : [continue]}
}]
