load_parasitics global_routing
report_corners recover_start

# Power recovery. Every logic cell whose paths keep the guard band at SS is first returned to the RVT
# flavour and then given the smallest drive of its kind that keeps the band and the slew limits. Cells
# are taken from the most slack down, one at a time, and a change that leaves a path through the cell
# under the band is undone at once. The clock tree, clock gates, port buffers, spares and fill are left
# as they are, and registers only change flavour.
proc recovery_candidates {} {
  set cells {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG)} $master]} continue
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    if {[$db_inst isDoNotTouch]} continue
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {![llength $outputs]} continue
    set clocked 0
    foreach pin $outputs {
      if {[llength [get_property $pin clocks]]} { set clocked 1 }
    }
    if {$clocked} continue
    lappend cells [list $inst [cell_slack $inst]]
  }
  return [lsort -real -decreasing -index 1 $cells]
}

# The worst setup slack through the cell and through the drivers of its inputs, since a change of input
# capacitance moves every path through the driver. A register's input pins carry its own setup time.
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} continue
    set checked [list $pin]
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend checked {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
    foreach other $checked {
      set slack [get_property $other slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [get_property $inst ref_name]]
}

# kind and drive of an ASAP7 name, as in AO22x2_ASAP7_75t_L: {AO22 2 {} L}
proc cell_parts {master} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind drive suffix flavour]} { return {} }
  return [list $kind $drive $suffix $flavour]
}

proc usable_master {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return "" }
  }
  set cell [get_lib_cells -quiet */$name]
  if {$cell eq ""} { return "" }
  return [lindex $cell 0]
}

# smaller drives of the same kind in the same flavour, largest first
proc smaller_masters {master} {
  set parts [cell_parts $master]
  if {![llength $parts]} { return {} }
  lassign $parts kind drive suffix flavour
  set found {}
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavour] {
    set name [get_property $cell name]
    set other [cell_parts $name]
    if {![llength $other] || [lindex $other 0] ne $kind} continue
    set other_drive [lindex $other 1]
    if {$other_drive >= $drive} continue
    if {[usable_master $name] eq ""} continue
    lappend found [list $name $other_drive]
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}]
}

proc slew_ok {} {
  return [expr {[sta::max_slew_violation_count] <= $::slew_misses && [sta::max_capacitance_violation_count] <= $::capacitance_misses}]
}

# try one master on a cell; keep it only if the band and the slews hold
proc try_master {inst master guard} {
  set old [get_property $inst ref_name]
  replace_cell $inst [usable_master $master]
  if {[cell_slack $inst] >= $guard && [slew_ok]} {
    if {![dict exists $::recovered $inst]} { dict set ::recovered $inst $old }
    return 1
  }
  replace_cell $inst [lindex [get_lib_cells */$old] 0]
  return 0
}

set guard [expr {$setup_margin + $recover_band}]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set recovered [dict create]
set flavour_changes 0
set drive_changes 0
set candidates [recovery_candidates]
puts "recover: [llength $candidates] candidate cells, guard band $guard ps at SS"

# RVT first: the flavour costs more power than the drive on paths with room
foreach entry $candidates {
  lassign $entry inst slack
  if {$slack < $guard} break
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> stem]} continue
  if {[usable_master ${stem}_ASAP7_75t_R] eq ""} continue
  incr flavour_changes [try_master $inst ${stem}_ASAP7_75t_R $guard]
}

# then the smallest drive that keeps the band, logic cells only
foreach entry $candidates {
  set inst [lindex $entry 0]
  if {[is_register $inst]} continue
  if {[cell_slack $inst] < $guard} continue
  set kept ""
  foreach master [smaller_masters [get_property $inst ref_name]] {
    if {[try_master $inst $master $guard]} { set kept $master } else { break }
  }
  if {$kept ne ""} { incr drive_changes }
}
puts "recover: $flavour_changes cells returned to RVT, $drive_changes cells given a smaller drive"

# A change can still move paths that the checks above did not see, through the loads it puts on a
# net. Changed cells on, or loading, a path under the band go back as they were.
set restored 0
for {set round 0} {$round < 20} {incr round} {
  set back {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $guard] {
    foreach pin [[$path path] pins] {
      if {[get_property $pin is_port]} continue
      set near [list [get_cells [get_full_name [$pin instance]]]]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net] {
          if {![get_property $load is_port]} { lappend near [get_cells [get_full_name [$load instance]]] }
        }
      }
      foreach inst $near {
        if {[dict exists $recovered $inst] && [lsearch -exact $back $inst] < 0} { lappend back $inst }
      }
    }
  }
  if {![llength $back]} break
  foreach inst $back {
    replace_cell $inst [lindex [get_lib_cells */[dict get $recovered $inst]] 0]
    dict unset recovered $inst
  }
  incr restored [llength $back]
}
puts "recover: $restored changed cells restored on paths under the band, [dict size $recovered] changes kept"

# hold can only have gained, but smaller loads speed up some drivers
repair_hold $hold_margin

# the changed widths are legalized and the touched nets routed again globally
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/recover.congestion.rpt
check_placement -verbose

load_parasitics global_routing
report_clocks recover
report_corners recover
report_stage recover
