# Each lane clock pin driven by the cell that the lane's views assume. A view holds the lane's clock
# pin as the capacitance that this driver sees through the pin's wire (flow/common/view_arcs.tcl), and
# a weaker or stronger leaf buffer sees more or less of it: a BUFx4 that the tree put at four lane pins
# read the lane's clock about 5 ps sooner on the views than flat (run record view-correlation). The
# tree is built first, and the driver of each lane clock pin is then made this cell; each such net has
# the lane's pin as its only sink.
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
  puts "cts: [$inst getName]/clk_tx driven by [$driver getName], $from -> $lane_clock_driver"
}
if {$lane_pins == 0} {
  error "cts: no lane clock pin found"
}
puts "cts: $swapped of $lane_pins lane clock pin drivers made $lane_clock_driver"
