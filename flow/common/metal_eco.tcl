# Changes in the metal layers alone: spare cells are connected and nets re-routed, and no cell is
# added, moved, resized or swapped.

proc eco_fail {message} {
  puts "FAIL: $message"
  error $message
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

# the one instance whose name, read without escapes, matches the expression
proc eco_find_inst {expression} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $expression [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[llength $found] instances match $expression"
  }
  return [lindex $found 0]
}

proc eco_iterm {path} {
  set slash [string last / $path]
  set inst [eco_inst [string range $path 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $path"
  }
  return $iterm
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    eco_fail "net $name exists already"
  }
  eco_touch $net
  return $net
}

# every net whose pins change is re-routed
proc eco_touch {net} {
  dict set ::eco_touched [$net getId] $net
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    } else {
      $iterm disconnect
    }
  }
  $iterm connect $net
  eco_touch $net
  lappend ::eco_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]"
}

proc eco_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare is free while every input is on its group's tie net and no output is connected
proc spare_free {inst} {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# the nearest free spare of one of the functions, in the given groups
proc take_spare {functions point {required 1}} {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group function]} continue
    if {[lsearch -exact $::eco_groups $group] < 0 || [lsearch -exact $functions $function] < 0} continue
    if {[dict exists $::eco_taken [$inst getName]] || ![spare_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    if {!$required} {
      return NULL
    }
    eco_fail "no free spare of $functions in groups $::eco_groups"
  }
  dict set ::eco_taken [$best getName] 1
  return $best
}

# A gate from a spare: pins are {PIN NET}; the output pin gets the last net. Inputs left out stay on
# the tie net, which holds them low.
proc spare_gate {inst pins purpose} {
  foreach {pin net} $pins {
    eco_connect [$inst findITerm $pin] $net
  }
  puts [format "eco: %-18s %-22s %s" [$inst getName] [[$inst getMaster] getName] $purpose]
  lappend ::eco_used [list [$inst getName] [[$inst getMaster] getName] $purpose]
}

# a net of a port's buffer tree, in the port's polarity, whose driver is nearest the point
proc port_tree_net {port point} {
  lassign $point x y
  set start [port_net $port]
  set nets [list $start]
  set front [list $start]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  set best NULL
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [eco_point $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the scan chain that a scan flop's output reaches, through buffers, inverters and scan flops
proc scan_chain_of {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set step 0} {$step < 20000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          set next [$out getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      return -1
    }
    set net $next
  }
  return -1
}

proc scan_chain_lengths {log} {
  set lengths {}
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {^scan: scan_in\[(\d+)\] -> scan_out\[\d+\] through (\d+) flops} $line -> chain count]} {
      dict set lengths $chain $count
    }
  }
  close $file
  if {![dict size $lengths]} {
    eco_fail "no chain lengths in $log"
  }
  return $lengths
}

# Stitch a flop into a chain, in front of the nearest scan flop of a shortest chain: the scan data
# that reached that flop goes through the multiplexer into the new one, whose output takes its place.
proc stitch_spare_flop {flop next_state lengths} {
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  lassign [eco_point [$flop findITerm D]] x y
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    lassign [eco_point [$inst findITerm SI]] sx sy
    lappend candidates [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set follower [lindex $candidate 1]
    set chain [scan_chain_of $follower]
    if {$chain < 0 || [dict get $lengths $chain] != $shortest} continue
    # the follower's own chain position: it is stitched after the new flop
    set scan_data [[$follower findITerm SI] getNet]
    set enable [port_tree_net $::scan_enable [eco_point [$flop findITerm D]]]
    set shift_low [eco_new_net main_hold_shift_n]
    spare_gate [take_spare {inv0 inv1} [eco_point [$flop findITerm D]]] [list A $enable Y $shift_low] "scan enable, inverted"
    set d [eco_new_net main_hold_d]
    spare_gate [take_spare {ao22} [eco_point [$flop findITerm D]]] \
      [list A1 $enable A2 $scan_data B1 $shift_low B2 $next_state Y $d] "scan multiplexer"
    eco_connect [$flop findITerm D] $d
    eco_connect [$follower findITerm SI] [[$flop findITerm QN] getNet]
    dict incr lengths $chain
    puts "eco: [$flop getName] stitched into chain $chain ahead of [$follower getName]"
    return $lengths
  }
  eco_fail "no scan flop of a shortest chain found"
}

proc eco_reroute {} {
  foreach net [dict values $::eco_touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $::eco_touched] nets to route again"
}
