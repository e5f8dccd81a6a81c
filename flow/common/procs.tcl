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
# unsynchronized: such a flop moves ahead of its neighbour.
proc keep_off_chain_end {flops patterns} {
  set last [expr {[llength $flops] - 1}]
  while {$last > 0} {
    set name [[lindex $flops $last] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} break
    set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
    incr last -1
  }
  return $flops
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
