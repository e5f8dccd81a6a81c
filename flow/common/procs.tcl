proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc find_macro {master_name} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# standard cells and macros of the synthesized netlist, in um2
proc netlist_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# The M6 bands repeat a whole number of times over the lane row, so that they reserve a third of it.
proc band_period {height nominal} {
  return [expr {$height / max(1, round($height / $nominal))}]
}

# reserved M6 bands {y1 y2}, counted from the south edge of the lane row
proc reserved_bands {height nominal} {
  set period [band_period $height $nominal]
  set bands {}
  for {set k 0} {$k < round($height / $period)} {incr k} {
    lappend bands [list [expr {($k + 1.0 / 3) * $period}] [expr {($k + 2.0 / 3) * $period}]]
  }
  return $bands
}

proc add_routing_blockage {layer_name x1 y1 x2 y2} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create [ord::get_db_block] $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# DFFHQN to SDFH of the same drive and flavour, pins kept by name
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# Supply pin shapes on other layers go, so that the level is fed on its top supply layer alone.
proc keep_supply_pins_on {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set kept [lmap box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $bpin $layer {*}$shape
        }
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops as a loop that leaves from and comes back to the ports: along the first half of the
# cross axis outwards (south or east), along the second half back.
proc order_as_loop {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    if {$direction eq "south"} {
      lappend keyed [list $flop $x [expr {-$y}]]
    } else {
      lappend keyed [list $flop $y $x]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set out [lsort -integer -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 2 [lrange $keyed $half end]]
  return [lmap item [concat $out $back] { lindex $item 0 }]
}

# the flops split into count groups by position along x, west to east
proc split_by_x {flops count} {
  set keyed [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [inst_centre $flop] 0] }]]
  set groups {}
  set total [llength $keyed]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lmap item [lrange $keyed $first $last] { lindex $item 0 }]
  }
  return $groups
}

# A chain must not end on the first stage of a synchronizer, whose output would then reach a port
# unsynchronized: the last flop that is no such stage moves to the end. Swapping the last two
# left one of two adjacent first stages at the end of the top's clk_cfg chain.
proc keep_off_chain_end {flops patterns} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $flops $index] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} {
      return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
  }
  error "every flop of the chain is the first stage of a synchronizer"
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

# Drivers that are left without loads go, back to the constant that fed them.
proc remove_unloaded_drivers {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set master [[$driver getMaster] getName]
  if {![regexp {^(TIE|BUF|INV|HB)} $master]} {
    error "a scan output was driven by $master ([$driver getName])"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unloaded_drivers $input
  }
}

# The RTL ties each scan output low: that constant goes and the port moves to the last flop.
proc stitch_scan_chain {scan_in scan_out flops} {
  set net [port_net $scan_in]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }
  set out_term [[ord::get_db_block] findBTerm $scan_out]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    remove_unloaded_drivers $tied
  }
  $out_term connect $net
  puts "scan: $scan_in -> $scan_out through [llength $flops] flops"
}

proc report_stage {name} {
  set file $::reports/$name
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $file.setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $file.hold.rpt
  report_wns -digits 1 > $file.summary.rpt
  report_tns -digits 1 >> $file.summary.rpt
  report_worst_slack -max -digits 1 >> $file.summary.rpt
  report_worst_slack -min -digits 1 >> $file.summary.rpt
  report_design_area >> $file.summary.rpt
  check_setup -verbose > $file.checks.rpt
  puts [format "%s: setup worst slack %.1f ps, tns %.1f ps" $name [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# worst slack and total negative slack by corner, in ps
proc corner_slacks {} {
  set found {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set found $corner $side [list [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  return $found
}

# Wire parasitics from the placement, the global routes or the routed metal. Port budgets count
# from the mean clock arrival, which needs the wires, so the constraints are read again after them.
proc load_parasitics {source} {
  switch $source {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extraction {
      extract_parasitics -ext_model_file $::extraction_rules
      set spef [file join $::reports parasitics.spef]
      write_spef $spef
      read_spef $spef
    }
  }
  if {[info exists ::clock_tree_built]} {
    read_sdc $::sdc
    if {[info exists ::dac_hold_as_signoff] && [info exists ::stage]} {
      hold_codes_as_signoff [expr {$source eq "extraction"}]
    }
  }
}

# Sign-off times the DAC codes' hold from the reference register's early clock, while the router takes
# its late clock less the common path, about 26 ps later at FF on the 112G top. On extracted wires the
# pad handed to the constraints makes up the difference, so that the codes are held to the delivered
# edge as sign-off reads it. On estimated wires the codes are not held at all, and the ECO stage pads
# those that need it.
proc hold_codes_as_signoff {extracted} {
  set codes [get_ports dac_code_*]
  if {!$extracted} {
    set_false_path -hold -to $codes
    return
  }

  # the router's time at the reference, without the uncertainty, against the early clock
  set pad [expr {[info exists ::dac_window_pad] ? $::dac_window_pad : $::dac_edge}]
  set_clock_uncertainty -hold 0 [get_clocks clk_tx]
  set file $::reports/dac_reference.rpt
  report_checks -path_delay min -to $codes -format end -digits 3 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\ndac_code\S* \(output\)\s+(-?[0-9.]+)\s} $text -> required]} {
    error "no DAC hold path in $file"
  }
  set early [get_property [lindex $::clk_tx_mean end] arrival_min_rise]
  set ::dac_window_pad [expr {$::dac_edge + $early - ($required - $pad)}]
  read_sdc $::sdc
  puts [format "dac: codes held %.1f ps after the reference register's early clock (%.1f ps), %.1f ps after its clock as the router times it" \
    $::dac_edge $early $::dac_window_pad]
}

# Registers at the level's ports: those captured from an input port and those launching to an
# output port, through any logic but no other register. Clock, scan enable and test ports are skipped.
proc port_registers {} {
  set block [ord::get_db_block]
  set skipped [concat [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }] $::scan_enable test_mode]
  set found {}
  foreach {direction sides} {INPUT {output input} OUTPUT {input output}} {
    lassign $sides from to
    set queue {}
    set seen {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getName] in $skipped} continue
      if {[$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lreplace $queue end end]
      if {[dict exists $seen [$net getId]] || [$net getSigType] ne "SIGNAL"} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[$master isBlock]} continue
        if {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
          if {[regexp {^(DFF|SDF)} [$master getName]] && ($direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D")} {
            dict set found [string map {\\ ""} [$inst getName]] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL"} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Clock arrival at the registers, midway between early and late, by corner: the mean of all, the
# spread of all, and the farthest port register from the mean.
proc report_clock_arrivals {clock file} {
  set ports {}
  foreach name [port_registers] {
    dict set ports "$name/CLK" 1
  }
  set channel [open $file w]
  set sinks [::clock_arrival::sinks $clock]
  set summary {}
  dict for {corner pins} $sinks {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    set port_times {}
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      if {![dict exists $ports $name]} continue
      lappend port_times $time
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin $name
      }
    }
    set line [format "%s: %d registers, mean %.1f ps, spread %.1f to %.1f ps; %d port registers, farthest %.1f ps off (%s)" \
      $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [llength $port_times] $worst $worst_pin]
    puts $channel $line
    lappend summary [format "%s %.1f" $corner $worst]
  }
  close $channel
  return $summary
}

# the slowest clock edge at a register clock pin over all corners, in ps
proc worst_clock_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

# The macros' clock pins come off their net, so that the tree builder makes no tree of its own for
# them; each is hung on the register tree after it is built.
proc detach_macro_clocks {} {
  set detached {}
  foreach macro [block_macros] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      if {![get_property [get_pins [string map {\\ ""} "[$macro getName]/[[$iterm getMTerm] getName]"]] is_clock]} continue
      lappend detached $iterm
      $iterm disconnect
    }
  }
  return $detached
}

# whether a clock net is reached from the clock port through buffers and inverters alone
proc ungated_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# The memories' clock pins are heavy (25 fF each), so each memory gets a buffer of its own, fed from
# the net above the ungated leaf buffer nearest to it: the buffer stands in for a leaf, and the
# memory is clocked with the registers.
proc hang_on_tree {iterms buffer_master} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks > 0 && [string match BUF* [[$driver getMaster] getName]] && [ungated_clock_net $net]} {
      lappend leaves [list [[$driver findITerm A] getNet] {*}[inst_centre $driver]]
    }
  }
  set by_macro {}
  foreach iterm $iterms {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  set master [[ord::get_db] findMaster $buffer_master]
  dict for {macro pins} $by_macro {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s, %.1f um from the leaf" [$macro getName] $name [$best getName] [um $best_distance]]
  }
}

# clock skew, arrivals at the port registers and clock slews after the tree
proc report_clocks {name} {
  report_clock_skew > $::reports/$name.skew.rpt
  set offsets [report_clock_arrivals clk_tx $::reports/$name.arrivals.rpt]
  lassign [worst_clock_slew] slew pin
  puts [format "%s: port registers off the mean arrival by at most %s ps; clock slew at most %.1f ps (%s)" \
    $name [join [lmap item $offsets { join $item " " }] ", "] $slew $pin]
}

# worst setup and hold slack at each corner
proc report_corners {name} {
  set ::last_slacks [corner_slacks]
  dict for {corner sides} $::last_slacks {
    lassign [dict get $sides max] setup setup_tns
    lassign [dict get $sides min] hold hold_tns
    puts [format "%s: %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $name $corner $setup $setup_tns $hold $hold_tns]
  }
}

# whether any corner has less setup or hold slack than asked, by the last report (ps)
proc timing_missed {setup_floor hold_floor} {
  dict for {corner sides} $::last_slacks {
    if {[lindex [dict get $sides max] 0] < $setup_floor || [lindex [dict get $sides min] 0] < $hold_floor} {
      return 1
    }
  }
  return 0
}

# instances by name with their master and place, to find what a repair changed
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $snapshot
}

# The wires of every signal net on a cell that is new, resized or moved since the snapshot go, so
# that the router connects them again.
proc unroute_changed {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getId] $net
      }
    }
  }
  dict for {id net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# Pins on the north and south edges keep clear of the M5 strap pairs, whose via stacks onto the
# edge rails reach past the straps.
proc strap_exclusions {edge width} {
  lassign $::m5_straps offset pitch strap spacing
  set exclusions {}
  for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
    set low [expr {max(0.0, $x - $::strap_clearance)}]
    set high [expr {min($width, $x + 2 * $strap + $spacing + $::strap_clearance)}]
    lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge $low $high]
  }
  return $exclusions
}

# Every port that switches meets a buffer first. buffer_ports leaves out the inputs under case
# analysis, and test_mode switches in shift, so any input still feeding logic gets its own buffer.
proc buffer_all_ports {buffer_cell} {
  buffer_ports -inputs -outputs -buffer_cell $buffer_cell
  set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks || $net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer_$name -net_name port_net_$name
    incr added
  }
  # timing repair removes buffers that it did not place itself unless they are held, and at the
  # top it took the buffers off rst_tx_n, rst_cfg_n and cfg_valid, so every port buffer is held
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clocks} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr held
      }
    }
  }
  puts "place: $added more ports buffered, $held port buffers held"
}

# the first buffer behind a clock port moves onto the vertical centre line of the die
proc centre_root {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] cells, not one root buffer"
  }
  set root [lindex $loads 0]
  lassign [$root getLocation] x y
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax] - [[$root getMaster] getWidth]) / 2}]
  $root setLocation $centre $y
  puts [format "cts: root %s from x %.2f to %.2f um" [$root getName] [um $x] [um $centre]]
}

# cells from each output port matching the pattern back to its register, through buffers and inverters
proc output_cone {pattern} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "[$bterm getName] has no register behind it"
      }
      lappend cells $driver
      set master [[$driver getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} break
      if {![regexp {^(BUF|INV)} $master]} {
        error "[$bterm getName] comes from $master [$driver getName], not a register"
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $cells
}

# An exclusive region over the south band, from the core's edge up to the last whole row within depth
# (um), holds the cells from the DAC pins back to the code registers and the cells given; a later call
# adds what buffering added.
proc fence_output_band {depth cells} {
  set block [ord::get_db_block]
  set bottom [um [[$block getCoreArea] yMin]]
  set top_y [expr {$bottom + floor(($depth - $bottom) / $::row_height + 1e-9) * $::row_height}]
  set group [$block findGroup output_band]
  if {$group eq "NULL"} {
    set region [odb::dbRegion_create $block output_band]
    $region setRegionType EXCLUSIVE
    set core [$block getCoreArea]
    odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [dbu $top_y]
    set group [odb::dbGroup_create $region output_band]
  }
  set registers 0
  foreach cell [concat [output_cone dac_code*] $cells] {
    if {[regexp {^(DFF|SDF)} [[$cell getMaster] getName]] && ![string match spare_* [$cell getName]]} {
      incr registers
    }
    if {[$cell getGroup] eq "NULL"} {
      $group addInst $cell
    }
  }
  set core [$block getCoreArea]
  set band [expr {[um [$core dx]] * ($top_y - [um [$core yMin]])}]
  set used 0.0
  set fixed 0.0
  foreach inst [$block getInsts] {
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {[$inst getGroup] eq $group} {
      set used [expr {$used + $area}]
    } elseif {[$inst isFixed] && [um [lindex [$inst getLocation] 1]] < $top_y} {
      set fixed [expr {$fixed + $area}]
    }
  }
  puts [format "floorplan: output band %.2f um deep, %.1f um2, %d code registers and %d other cells in it, %.1f um2 (%.1f%% of its free area)" \
    [expr {$top_y - [um [$core yMin]]}] $band $registers [expr {[llength [$group getInsts]] - $registers}] $used \
    [expr {100 * $used / ($band - $fixed)}]]
}

# The pins that the pin placer chose at release 1.0 are frozen: each port still without a pin gets
# its pin from the frozen view, shape for shape. Each region {pattern edge low high} (um along the
# edge) must then hold every such pin whose port matches it.
proc place_frozen_pins {def regions} {
  set block [ord::get_db_block]
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
    error "$def is not in the database's units"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$def has no pins"
  }
  set die [$block getDieArea]
  set placed 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
        $entry -> name layer x1 y1 x2 y2 x y]} {
      error "unparsed pin in $def: [string trim $entry]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$def has a pin $name that the netlist lacks"
    }
    if {[llength [$bterm getBPins]]} continue
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr placed

    set edge [expr {$x <= [$die xMin] + 100 ? "left" : $x >= [$die xMax] - 100 ? "right" : $y >= [$die yMax] - 100 ? "top" : "bottom"}]
    set along [um [expr {$edge in {left right} ? $y : $x}]]
    foreach region $regions {
      lassign $region pattern region_edge low high
      if {[string match $pattern $name] && ($edge ne $region_edge || $along < $low || $along > $high)} {
        error [format "frozen pin %s on the %s edge at %.3f um lies outside %s %.3f-%.3f" $name $edge $along $region_edge $low $high]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in $def"
    }
  }
  puts "floorplan: $placed pins placed as frozen in $def"
}
