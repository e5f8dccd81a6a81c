# free spans {left right} of a row in dbu, clear of placed cells, macros with their halos and
# placement blockages
proc row_gaps {row} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set core [$block getCoreArea]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set bounds [$inst getBBox]
    lassign [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] x1 y1 x2 y2
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]] x1 y1 x2 y2
    }
    if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
      lappend taken [list $x1 $x2]
    }
  }
  foreach blockage [$block getBlockages] {
    set bounds [$blockage getBBox]
    if {[$bounds yMin] < [$box yMax] && [$bounds yMax] > [$box yMin]} {
      lappend taken [list [$bounds xMin] [$bounds xMax]]
    }
  }

  set left [expr {max([$box xMin], [$core xMin])}]
  set right [expr {min([$box xMax], [$core xMax])}]
  set gaps {}
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x1 x2
    if {$x1 > $left} {
      lappend gaps [list $left [expr {min($x1, $right)}]]
    }
    set left [expr {max($left, $x2)}]
  }
  if {$left < $right} {
    lappend gaps [list $left $right]
  }
  return $gaps
}

# One spare group near {x y} um: a run of cells in the row at y, as close to x as the row leaves
# room, every input on the group's tie cell and the flop on the given clock. The cells are FIRM,
# which the placers keep and a DEF writes as FIXED.
proc place_spare_group {index x y clock_net} {
  set block [ord::get_db_block]
  set group [format %02d $index]
  set clock [$block findNet $clock_net]
  if {$clock eq "NULL"} {
    error "spares: no clock net $clock_net for group $group"
  }

  # the and-or with an inverter makes a 2:1 multiplexer
  set cells {inv0 INVx2 inv1 INVx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 tie TIELOx1
             ao21 AO21x1 oa21 OA21x2 xor2 XOR2x1 ao22 AO22x1 flop DFFHQNx1}
  set masters {}
  set width 0
  foreach {function cell} $cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_R"
    }
    lappend masters $function $master
    incr width [$master getWidth]
  }

  # nearest site-aligned free span in the row segments at y
  set wanted [expr {[dbu $x] - $width / 2}]
  set best {}
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu $y] < [$box yMin] || [dbu $y] >= [$box yMax]} continue
    incr rows
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    foreach gap [row_gaps $row] {
      lassign $gap left right
      set first [expr {$origin + ($left - $origin + $site - 1) / $site * $site}]
      set last [expr {$origin + ($right - $width - $origin) / $site * $site}]
      if {$last < $first} continue
      set start [expr {$origin + round(double($wanted - $origin) / $site) * $site}]
      set start [expr {min(max($start, $first), $last)}]
      if {![llength $best] || abs($start - $wanted) < abs([lindex $best 0] - $wanted)} {
        set best [list $start $row]
      }
    }
  }
  if {!$rows} {
    error [format "spares: no row at y %.3f um for group %s" $y $group]
  }
  if {![llength $best]} {
    error [format "spares: no free span of %.3f um for group %s in the row at y %.3f um" [um $width] $group $y]
  }
  lassign $best start row

  set low [odb::dbNet_create $block spare_${group}_low]
  if {$low eq "NULL"} {
    error "spares: net spare_${group}_low exists already"
  }
  set placed {}
  foreach {function master} $masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$function]
    if {$inst eq "NULL"} {
      error "spares: instance spare_${group}_$function exists already"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $start [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "CLOCK"} {
        $iterm connect $clock
      } elseif {$type eq "SIGNAL" && ([$iterm isInputSignal] || $function eq "tie")} {
        $iterm connect $low
      }
    }
    lappend placed $inst
    incr start [$master getWidth]
  }

  # Repair gives most pins of a tie net this large a tie cell of their own, on nets that it names,
  # so the net is held. A metal change must release it before it takes a pin off it.
  $low setDoNotTouch 1
  return $placed
}

# spare groups at a list of points {x y} in um, numbered in order, with the clocks in rotation
proc place_spare_grid {points clocks} {
  set placed {}
  set index 0
  foreach point $points {
    lassign $point x y
    lappend placed {*}[place_spare_group $index $x $y [lindex $clocks [expr {$index % [llength $clocks]}]]]
    incr index
  }

  set spare_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "floorplan: %d spare groups, %d spare cells, %.1f um2 (%.2f%% of the logic's cell area)" \
    $index [llength $placed] $spare_area [expr {100 * $spare_area / max($cell_area, 1e-9)}]]
  return $placed
}
