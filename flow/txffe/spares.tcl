# Spare groups in two rows of eight along the strip, their flops on the three clocks in turn
source flow/common/spares.tcl

set block [ord::get_db_block]
set strip_bottom 0
foreach lane [block_macros] {
  set strip_bottom [expr {max($strip_bottom, [um [[$lane getBBox] yMax]] + $lane_halo)}]
}
set strip_top [um [[$block getCoreArea] yMax]]
set die_width [um [[$block getDieArea] dx]]
set points {}
foreach y [list [expr {$strip_bottom + ($strip_top - $strip_bottom) / 3}] [expr {$strip_bottom + 2 * ($strip_top - $strip_bottom) / 3}]] {
  for {set column 0} {$column < 8} {incr column} {
    lappend points [list [expr {($column + 0.5) * $die_width / 8}] $y]
  }
}
place_spare_grid $points {clk_tx clk_cfg clk_bc}
