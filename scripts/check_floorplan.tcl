# Holds the placed lane and its flow settings to the floorplan and scan targets of the specification.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
read_db $::env(FLOW_INPUT)

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set epsilon 0.01

proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  fail "port $name has no pin shape"
  return {}
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# frozen outline: the die, and the rows one row inside its north and south edges
set ratio [expr {$height / $width}]
if {[llength $outline] != 2} {
  fail "the flow has no frozen outline"
} else {
  lassign $outline frozen_width frozen_height
  set core [$block getCoreArea]
  if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [dbu $frozen_width] || [$die yMax] != [dbu $frozen_height]} {
    fail [format "die %.3f x %.3f um differs from the frozen outline %.3f x %.3f um" $width $height $frozen_width $frozen_height]
  } elseif {[$core xMin] != 0 || [$core xMax] != [$die xMax] || [$core yMin] != [dbu $core_inset] || [$core yMax] != [$die yMax] - [dbu $core_inset]} {
    fail [format "core %.3f %.3f %.3f %.3f um is not the frozen outline less a row north and south" \
      [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  } else {
    pass [format "die %.3f x %.3f um (%.1f um2) is the frozen outline, 1:%.2f" $width $height [expr {$width * $height}] $ratio]
  }
}
if {abs($ratio - 3.5) > 0.35} {
  fail [format "outline %.2f x %.2f um is 1:%.2f, not about 1:3.5" $width $height $ratio]
}

# placed utilization: logic and memories, without taps and fill
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "check: %.1f um2 of cells and memories placed, %.2f%% of the die" $used [expr {100 * $used / ($width * $height)}]]

# Memories in the north band, flush with the north edge of the rows (one row short of the outline),
# pins facing the logic. The placer rounds a macro's origin to the M4 pitch.
set rows_top [um [[$block getCoreArea] yMax]]
foreach macro [block_macros] {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[um [$box yMin]] < $height - $north_band - $epsilon || [um [$box yMax]] > $rows_top + $epsilon
      || $rows_top - [um [$box yMax]] > 0.1 || $height - $rows_top > 0.3} {
    fail "memory $name is not flush with the north edge inside the north band"
  }
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set pin_side [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] - ([$box xMin] + [$box xMax]) / 2}]
  set logic_side [expr {[dbu [expr {$width / 2}]] - ([$box xMin] + [$box xMax]) / 2}]
  if {$pin_side * $logic_side <= 0} {
    fail "memory $name ([$macro getOrient]) has its pins away from the logic"
  } else {
    pass "memory $name ([$macro getOrient]) faces the logic"
  }
}

# keep-outs: no cell within the halo of a memory
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro [block_macros] {
    set keep [$macro getBBox]
    set halo [dbu $macro_halo]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the $macro_halo um keep-out of the memories"
} else {
  pass "memory keep-outs of $macro_halo um are clear"
}

# Memory clocks, once the tree is built. A pin that the RTL leaves ungated hangs on a buffer of its own
# from an ungated leaf; a pin in gated_memory_clocks must keep a clock gate of its own between it and the
# root, since the tree step would otherwise hang it on an ungated leaf unnoticed.
proc clock_gates_to_root {net} {
  set gates {}
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [list broken $gates] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set input [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [[$driver findITerm A] getNet]
    } else {
      return [list broken $gates]
    }
    if {$input eq "NULL"} { return [list broken $gates] }
    set net $input
  }
  return [list root $gates]
}

set memory_clock_pins {clk rclk wclk}
set tree_built [expr {[$block findInst clkbuf_0_clk_tx] ne "NULL"}]
if {$tree_built} {
  set memory_clock_failures 0
  foreach macro [block_macros] {
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni $memory_clock_pins} continue
      set where "[$macro getName]/$pin"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "memory clock $where is unconnected"
        incr memory_clock_failures
        continue
      }
      lassign [clock_gates_to_root $net] reached gates
      set gated [expr {$where in $gated_memory_clocks}]
      set others [lmap load [$net getITerms] {
        expr {[$load isInputSignal] && [$load getInst] ne $macro ? [$load getInst] : [continue]}
      }]
      if {$reached ne "root"} {
        fail "memory clock $where reaches the clock port through a cell that is no buffer, inverter or clock gate"
        incr memory_clock_failures
      } elseif {$gated && ![llength $gates]} {
        fail "memory clock $where is gated in the RTL but sits on an ungated net ([$net getName])"
        incr memory_clock_failures
      } elseif {!$gated && [llength $gates]} {
        fail "memory clock $where is ungated in the RTL but sits behind [join $gates]"
        incr memory_clock_failures
      } elseif {[llength $others]} {
        fail "memory clock $where shares its net [$net getName] with [llength $others] other loads"
        incr memory_clock_failures
      }
    }
  }
  if {!$memory_clock_failures} {
    pass "memory clocks: each on a buffer of its own, gated exactly where the RTL gates them ([llength $gated_memory_clocks] gated)"
  }
}

# M6 bands: blockages through the whole width, at most 18 um each, a third of the height, nothing of the lane in them
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  lappend bands [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
}
set bands [lsort -real -index 0 $bands]
set reserved 0.0
foreach band $bands {
  lassign $band y1 y2 x1 x2
  set reserved [expr {$reserved + $y2 - $y1}]
  if {$y2 - $y1 > 18.0 + $epsilon} {
    fail [format "M6 band at %.2f um is %.2f um tall" $y1 [expr {$y2 - $y1}]]
  }
  if {$x1 > $epsilon || $x2 < $width - $epsilon} {
    fail [format "M6 band at %.2f um does not cross the whole lane" $y1]
  }
}
if {[llength $bands] == 0 || $reserved < $height / 3.0 - 0.5} {
  fail [format "M6 bands reserve %.1f um of %.1f um, less than a third" $reserved $height]
} else {
  pass [format "%d M6 bands reserve %.1f um of %.1f um (%.1f%%)" [llength $bands] $reserved $height [expr {100 * $reserved / $height}]]
}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set shape [list $net $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      if {$layer eq "M6"} {
        foreach band $bands {
          if {[lindex $shape 5] > [lindex $band 0] + $epsilon && [lindex $shape 3] < [lindex $band 1] - $epsilon} {
            fail [format "an M6 supply shape of %s at %.2f um lies in a reserved band" $net [lindex $shape 3]]
          }
        }
        if {[lindex $shape 4] - [lindex $shape 2] > $width / 2} {
          lappend straps $shape
        }
      }
      if {$layer eq "M7" || $layer eq "M8" || $layer eq "M9"} {
        fail "supply $net is drawn on $layer"
      }
    }
  }
}
for {set k 0} {$k + 1 < [llength $bands]} {incr k} {
  set low [lindex $bands $k 1]
  set high [lindex $bands [expr {$k + 1}] 0]
  foreach net {VDD VSS} {
    set found 0
    foreach strap $straps {
      if {[lindex $strap 0] eq $net && [lindex $strap 3] >= $low && [lindex $strap 5] <= $high} { set found 1 }
    }
    if {!$found} {
      fail [format "no M6 %s strap between the bands at %.2f and %.2f um" $net $low $high]
    }
  }
}
foreach band $bands {
  foreach net {VDD VSS} {
    set bridges 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [um [$box yMin]] <= [lindex $band 0] && [um [$box yMax]] >= [lindex $band 1]} {
          incr bridges
        }
      }
    }
    if {$bridges < 2} {
      fail [format "the M6 band at %.2f um is bridged by %d M5 straps of %s" [lindex $band 0] $bridges $net]
    }
  }
}
pass "M6 straps lie between the bands and M5 straps bridge each band"

# supply pins on M6 only
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne $supply_pin_layer} {
    fail "supply pins of $net are on {[lsort -unique $layers]}, not on $supply_pin_layer"
  }
}

# pin sides and layers
set north {clk_tx rst_n host_sym* reg_* rpt_* edge_* scan_en test_mode scan_in* scan_out*}
set misplaced 0
foreach pattern $north {
  foreach name [port_names $pattern] {
    lassign [port_box $name] layer x1 y1 x2 y2
    if {abs($y2 - $height) > $epsilon || $layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
      fail "$name is not on the north edge on M4 or M5 ($layer at $x1 $y1)"
      incr misplaced
    }
  }
}
lassign [port_box clk_tx] layer x1 y1 x2 y2
if {abs(($x1 + $x2) / 2 - $width / 2) > 1.0} {
  fail [format "clk_tx at %.2f um is not at the centre of the north edge" $x1]
}
set previous -1.0
for {set bit 0} {$bit < [llength [port_names {dac_code*}]]} {incr bit} {
  lassign [port_box "dac_code\[$bit\]"] layer x1 y1 x2 y2
  if {$y1 > $epsilon || $layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
    fail "dac_code\[$bit\] is not on the south edge on M4 or M5"
    incr misplaced
  }
  if {$x1 <= $previous} {
    fail "dac_code\[$bit\] breaks the code order along the south edge"
    incr misplaced
  }
  set previous $x1
}
set slice_top [expr {$height - $north_band}]
set slice_pitch [expr {($slice_top - $south_band) / $slice_count}]
foreach side {west east} edge [list 0.0 $width] {
  foreach direction {in out} {
    foreach name [port_names "${side}_sym_${direction}*"] {
      regexp {\[([0-9]+)\]} $name -> bit
      set n [expr {$bit / 2}]
      lassign [port_box $name] layer x1 y1 x2 y2
      set y [expr {($y1 + $y2) / 2}]
      if {($side eq "west" && $x1 > $epsilon) || ($side eq "east" && $x2 < $width - $epsilon) || $layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        fail "$name is not on the $side edge on M4 or M5"
        incr misplaced
      }
      if {$n < $slice_count} {
        set low [expr {$slice_top - ($n + 1) * $slice_pitch}]
        set high [expr {$slice_top - $n * $slice_pitch}]
      } elseif {$n == $slice_count} {
        set low 0.0
        set high $south_band
      } else {
        set low $slice_top
        set high [expr {$height - $north_band + 2 * $slice_pitch}]
      }
      if {$y < $low - $epsilon || $y > $high + $epsilon} {
        fail [format "%s at %.2f um is not at the height of its slice (%.2f to %.2f um)" $name $y $low $high]
        incr misplaced
      }
    }
  }
}
if {!$misplaced} {
  pass "pins: host and control north, DAC south in code order, exchange at their slices' heights"
}

# every code register and its path to the DAC pin in the south band
set band_top [expr {$core_inset + floor(($south_band - $core_inset) / $row_height + 1e-9) * $row_height}]
set outside 0
set registers 0
foreach cell [output_cone dac_code*] {
  if {[regexp {^(DFF|SDF)} [[$cell getMaster] getName]]} {
    incr registers
  }
  set box [$cell getBBox]
  if {[um [$box yMax]] > $band_top + $epsilon} {
    incr outside
    if {$outside <= 5} {
      fail [format "%s of the DAC output path lies at y %.2f um, above the south band (%.2f um)" [$cell getName] [um [$box yMin]] $band_top]
    }
  }
}
if {$registers != [llength [port_names {dac_code*}]]} {
  fail "$registers code registers for [llength [port_names {dac_code*}]] DAC pins"
} elseif {!$outside} {
  pass "south band: $registers code registers and their pin drivers below [format %.2f $band_top] um"
}

# spare groups fixed in place, off the scan chains
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spares
  if {![$inst isFixed]} {
    fail "spare cell [$inst getName] is not fixed"
  }
}
if {$spares == 0} {
  fail "no spare cells"
} else {
  pass "spare cells: $spares, fixed"
}

# routing layers
if {$signal_layers ne "M2-M6" && $signal_layers ne "M1-M6"} {
  fail "signal layers are $signal_layers, not M1 to M6"
} else {
  pass "signals on $signal_layers, supply pins on $supply_pin_layer"
}

# a net's source through buffers and inverters: {port NAME inversions}, {pin ITERM inversions} or {none}
proc net_source {net} {
  set inversions 0
  for {set step 0} {$net ne "NULL" && $step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list pin $driver $inversions]
    }
    if {[string match INV* $master]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

# A plain flop is on a chain through an AO22 ahead of its D: one pair takes scan_en and the scan
# data, the other the inverted scan_en and the functional data. Gives {net ""} with the scan
# data's net, or {NULL reason}.
proc scan_link {flop} {
  lassign [net_source [[$flop findITerm D] getNet]] kind driver
  if {$kind ne "pin" || ![string match AO22* [[[$driver getInst] getMaster] getName]] || [[$driver getMTerm] getName] ne "Y"} {
    return [list NULL "its D does not come from an AO22 through buffers"]
  }
  set multiplexer [$driver getInst]
  set roles {}
  foreach pair {{A1 A2} {B1 B2}} {
    set enable {}
    foreach pin $pair {
      lassign [net_source [[$multiplexer findITerm $pin] getNet]] kind name inversions
      lappend enable [expr {$kind eq "port" && $name eq $::scan_enable ? $inversions % 2 : ""}]
    }
    foreach {select other} {0 1 1 0} {
      if {[lindex $enable $select] ne "" && [lindex $enable $other] eq ""} {
        dict set roles [expr {[lindex $enable $select] ? "functional" : "scan"}] [lindex $pair $other]
      }
    }
  }
  if {[lsort [dict keys $roles]] ne {functional scan}} {
    return [list NULL "[$multiplexer getName] ahead of it is not selected by $::scan_enable and its inverse"]
  }
  return [list [[$multiplexer findITerm [dict get $roles scan]] getNet] ""]
}

# scan chains: each from its port through scan flops of one clock to its port, together covering every scan flop
read_sdc $sdc
set flop_count [llength [scan_flops]]
set covered 0
set lengths {}
set linked {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set ended 0
  set last ""
  while {$net ne "NULL" && $length <= $flop_count} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$chain\]"] >= 0} {
      set ended 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {$last eq ""} { set last [$inst getName] }
      lappend clocks {*}[lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
      set net [[$inst findITerm SI] getNet]
      incr length
    } elseif {[string match DFFHQN* $master] && [[$driver getMTerm] getName] eq "QN"} {
      lassign [scan_link $inst] net reason
      if {$net eq "NULL"} {
        fail "scan chain $chain reaches the plain flop [$inst getName], but $reason"
        break
      }
      if {$last eq ""} { set last [$inst getName] }
      lappend clocks {*}[lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
      lappend linked [$inst getName]
      incr length
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      break
    }
  }
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern $last]} {
      fail "scan chain $chain ends on the synchronizer stage $last"
    }
  }
  if {!$ended} {
    fail "scan_out\[$chain\] does not lead back through scan flops to scan_in\[$chain\]"
  }
  if {[llength [lsort -unique $clocks]] != 1} {
    fail "scan chain $chain runs on the clocks {[lsort -unique $clocks]}"
  }
  lappend lengths $length
  incr covered $length
}
if {[llength $lengths] != 4 || $scan_chain_count != 4} {
  fail "the lane has $scan_chain_count scan chains, not four"
}
if {[llength [lsort -unique $linked]] != [llength $linked]} {
  fail "a plain flop lies on two chains: [lsort $linked]"
}
if {$covered != $flop_count + [llength $linked]} {
  fail "the chains hold $covered of $flop_count scan flops and [llength $linked] linked plain flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains are uneven: $lengths"
}

# A metal change's stage prints the lengths it left, in the placement log's format.
if {[info exists ::env(FLOW_SCAN_RECORD)]} {
  set record $::env(FLOW_SCAN_RECORD)
  set recorded {}
  if {[catch {open $record} channel]} {
    fail "no scan record $record"
  } else {
    foreach line [split [read $channel] \n] {
      if {[regexp {^scan: scan_in\[([0-9]+)\] -> scan_out\[([0-9]+)\] through ([0-9]+) flops} $line -> input output count]} {
        if {$input != $output || [dict exists $recorded $output]} {
          fail "the scan record $record has the line '$line'"
        }
        dict set recorded $output $count
      }
    }
    close $channel
    for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
      if {![dict exists $recorded $chain]} {
        fail "the scan record $record gives no length for chain $chain"
      } elseif {[dict get $recorded $chain] != [lindex $lengths $chain]} {
        fail "scan chain $chain holds [lindex $lengths $chain] flops, the record $record [dict get $recorded $chain]"
      }
    }
    if {[dict size $recorded] != $scan_chain_count} {
      fail "the scan record $record gives [dict size $recorded] chains, not $scan_chain_count"
    }
  }
}

# A spare flop stays plain and off the chains while its data input is tied. One that a change has
# taken into use must sit on a chain behind its scan multiplexer.
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {$name in $linked} continue
  set data [[$inst findITerm D] getNet]
  set spare [string match spare_*_flop $name]
  if {$spare && $data ne "NULL" && [string match spare_*_low [$data getName]]} continue
  if {$spare} {
    fail "spare flop $name has left its tie net (D on [expr {$data eq "NULL" ? "no net" : [$data getName]}]) but is on no scan chain"
  } else {
    fail "flop $name has no scan twin"
  }
}
if {!$failures} {
  set through [expr {[llength $linked] ? ", [llength $linked] of them through a scan multiplexer ([join $linked])" : ""}]
  set recorded_in [expr {[info exists record] ? ", as recorded in $record" : ""}]
  pass "scan: four chains of $lengths flops on one clock$through$recorded_in"
  puts "check_floorplan: pass"
} else {
  puts "check_floorplan: $failures failures"
  exit 1
}
