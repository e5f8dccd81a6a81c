# Each lane clock pin driven by the cell that the lane's views assume. A view holds the lane's clock
# pin as the capacitance that this driver sees through the pin's wire (flow/common/view_arcs.tcl), and
# a weaker or stronger leaf buffer sees more or less of it: a BUFx4 that the tree put at four lane pins
# read the lane's clock about 5 ps sooner on the views than flat (run record view-correlation). The
# tree is built first, and the driver of each lane clock pin is then made this cell and moved to the
# pin, just outside the lane's edge; each such net has the lane's pin as its only sink. The top's wire
# from a leaf buffer 10 to 13 um away adds its resistance in series with the lane's wire, which the
# view's capacitance leaves out: lane 7 of the 112G base top read its clock 2.9 ps sooner on the
# views than flat at FF.
set block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster $lane_clock_driver]
if {$driver_master eq "NULL" || $driver_master eq ""} {
  error "cts: no cell $lane_clock_driver"
}
set swapped 0
set lane_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk_tx]
  if {$pin eq "NULL" || $pin eq ""} continue
  incr lane_pins
  set net [$pin getNet]
  set drivers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {[llength $drivers] != 1 || $sinks != 1} {
    error "cts: [$inst getName]/clk_tx: [llength $drivers] drivers and $sinks sinks on [$net getName]"
  }
  set driver [lindex $drivers 0]
  set from [[$driver getMaster] getName]
  if {![string match BUF* $from]} {
    error "cts: [$inst getName]/clk_tx is driven by [$driver getName] ($from), not a buffer"
  }
  if {$from ne $lane_clock_driver} {
    $driver swapMaster $driver_master
    incr swapped
  }
  # centred on the pin, in the row above the lane's north edge; the stage's detailed placement
  # legalizes it
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set lane_top [[$inst getBBox] yMax]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_y [lindex [$row getOrigin] 1]
  set new_y [expr {$row_y + (($lane_top - $row_y + $row_height - 1) / $row_height) * $row_height}]
  set old_box [$driver getBBox]
  set old_x [expr {([$old_box xMin] + [$old_box xMax]) / 2}]
  set old_y [$old_box yMin]
  $driver setLocation [expr {$pin_x - [$driver_master getWidth] / 2}] $new_y
  $driver setPlacementStatus PLACED
  puts [format "cts: %s/clk_tx driven by %s, %s -> %s, moved %.1f um to the pin" [$inst getName] [$driver getName] \
    $from $lane_clock_driver [um [expr {abs($old_x - $pin_x) + abs($old_y - $new_y)}]]]
}
if {$lane_pins == 0} {
  error "cts: no lane clock pin found"
}
puts "cts: $swapped of $lane_pins lane clock pin drivers made $lane_clock_driver"
