set level $::env(FLOW_LEVEL)
set reports $::env(FLOW_REPORTS)
source flow/$level/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
read_db $::env(FLOW_INPUT)
set sdc $::env(FLOW_SDC)

set failures 0
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# constraints: every object that the SDC names exists
with_output_to_variable messages { read_sdc $sdc }
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-|ERROR} $line]} {
    fail "constraints: $line"
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# every endpoint, input and output timed, every register clocked
# asynchronous inputs carry a set_max_delay in place of a budget
foreach check {-unconstrained_endpoints -no_input_delay -no_output_delay -no_clock} {
  with_output_to_variable found { check_setup -verbose $check }
  set names [lrange [split [string trim $found] "\n"] 1 end]
  set names [lmap name $names { expr {[string trim $name] in $asynchronous_inputs ? [continue] : [string trim $name]} }]
  if {[string trim $found] ne "" && ($check ne "-no_input_delay" || [llength $names])} {
    fail "constraints: [string trim $found]"
  }
}

# macros placed, inside the core, on the grid, clear of each other and of cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [block_macros]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $macro && [boxes_overlap $box [$other getBBox]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach macro $macros {
    if {[boxes_overlap [$inst getBBox] [$macro getBBox]]} {
      incr overlaps
      if {$overlaps <= 10} {
        fail "[$inst getName] overlaps macro [$macro getName]"
      }
    }
  }
}
if {$overlaps > 10} {
  fail "$overlaps cells in all overlap macros"
}

# supplies: every supply pin on its net, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins in all are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/$net.grid.rpt} message]} {
    fail "supply $net: $message"
  }
}

# SLVT share of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {$slvt > 0.32 * $cells} {
  fail "$slvt of $cells cells are SLVT, over 32%"
}
puts [format "checks: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

if {$failures} {
  puts "checks: $failures failures"
  exit 1
}
puts "checks: constraints, macros and supplies pass"
