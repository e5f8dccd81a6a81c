# The floorplan comes from the base revision. Reading a floorplan skips what the netlist lacks, so
# the supply nets and ports and the base's taps are made first; the read then gives them their
# shapes and places, with the die, rows, tracks, pins, macros and reserved M6 bands.
set block [ord::get_db_block]
set synthesized [netlist_area]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
}

set base [open $base_floorplan]
set in_components 0
set base_macros {}
while {[gets $base line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)\s} $line -> name master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "the base floorplan has $name of unknown master $master_name"
    }
    if {[$master isBlock]} {
      lappend base_macros [string map {\\ ""} $name]
    } elseif {[$block findInst $name] eq "NULL"} {
      odb::dbInst_create $block $master $name
    }
  }
}
close $base
read_def -floorplan_initialize $base_floorplan
set block [ord::get_db_block]

# every macro and port where the base has it
foreach name $base_macros {
  set macro [$block findInst $name]
  if {$macro eq "NULL" || [$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    error "macro $name of the base is not placed in the final netlist"
  }
}
if {[llength $base_macros] != [llength [block_macros]]} {
  error "the final netlist has [llength [block_macros]] macros, the base [llength $base_macros]"
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in the base floorplan"
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set die [$block getDieArea]
puts [format "floorplan: base outline %.3f x %.3f um, %d macros, %d rows, %d M6 bands, synthesized area %.1f um2 (%.1f%%)" \
  [um [$die dx]] [um [$die dy]] [llength $base_macros] [llength [$block getRows]] [llength [$block getObstructions]] \
  $synthesized [expr {100 * $synthesized / ([um [$die dx]] * [um [$die dy]])}]]
