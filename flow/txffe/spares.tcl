# Spare groups in two rows of eight along the strip. The flops of the second column are on clk_bc,
# over the deframer, and those of the third on clk_cfg, over the decoder; the rest are on clk_tx.
source flow/common/spares.tcl

set block [ord::get_db_block]
set strip_bottom 0
foreach lane [block_macros] {
  set strip_bottom [expr {max($strip_bottom, [um [[$lane getBBox] yMax]] + $lane_halo)}]
}
set strip_top [um [[$block getCoreArea] yMax]]
set die_width [um [[$block getDieArea] dx]]
set points {}
set clocks {}
foreach y [list [expr {$strip_bottom + ($strip_top - $strip_bottom) / 3}] [expr {$strip_bottom + 2 * ($strip_top - $strip_bottom) / 3}]] {
  for {set column 0} {$column < 8} {incr column} {
    lappend points [list [expr {($column + 0.5) * $die_width / 8}] $y]
    lappend clocks [lindex {clk_tx clk_bc clk_cfg clk_tx clk_tx clk_tx clk_tx clk_tx} $column]
  }
}
place_spare_grid $points $clocks
