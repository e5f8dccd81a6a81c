# The written model leaves out the level's derates and reads every port at an ideal slew, so its
# check arcs read a path across a pin up to about 25 ps better than timing of the whole layout
# (run record view-correlation). Each arc is timed again here, with the derates on the check arcs and
# at the slews and loads that a parent presents, and the model is written again as tables. The
# clock-to-output arcs stay without derates, since the parent derates them as cell delays.
set view_clock_slews {0 10 20 40 80}
set view_data_slews {0 10 20 40 80 160}
set view_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set view_model ${output}_$corner.lib
set view_sweep ${output}_$corner.sweep

# ports and the clocks of their arcs
set view_inputs {}
set view_outputs {}
foreach line [split [exec python3 scripts/view_model.py ports $view_model] "\n"] {
  set clocks [lrange $line 2 end]
  if {[lindex $line 0] eq "input"} {
    lappend view_inputs [lindex $line 1] $clocks
  } elseif {[lindex $line 0] eq "output"} {
    if {[llength $clocks] != 1} {
      error "view: output [lindex $line 1] has arcs from [llength $clocks] clocks"
    }
    lappend view_outputs [lindex $line 1] [lindex $clocks 0]
  }
}

# every port delay from its clock's edge at the level's clock pin
set view_clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend view_clock_names [get_full_name $source]
  }
}
set view_clock_ports [get_ports $view_clock_names]
set_clock_uncertainty 0 [all_clocks]
foreach {port clocks} $view_inputs {
  set_input_delay -clock [lindex $clocks 0] 0 [get_ports $port]
  foreach clock [lrange $clocks 1 end] {
    set_input_delay -clock $clock 0 -add_delay [get_ports $port]
  }
}
foreach {port clock} $view_outputs {
  set_output_delay -clock $clock 0 [get_ports $port]
}
set view_data_names {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni $view_clock_names} {
    lappend view_data_names $name
  }
}
set view_all_data [get_ports $view_data_names]

proc view_input_slacks {port clock} {
  set slacks {}
  foreach {delay edge} {max rise max fall min rise min fall} {
    set found [find_timing_paths -path_delay $delay -${edge}_from [get_ports $port] -to [get_clocks $clock]]
    if {[llength $found]} {
      lappend slacks [get_property [lindex $found 0] slack]
    } else {
      lappend slacks INF
    }
  }
  return $slacks
}

proc view_port_slacks {port} {
  set object [get_ports $port]
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend slacks [get_property $object $property]
  }
  return $slacks
}

proc view_write_inputs {channel kind clock_slew data_slew} {
  foreach {port clocks} $::view_inputs {
    foreach clock $clocks {
      if {[llength $clocks] == 1} {
        set slacks [view_port_slacks $port]
      } else {
        set slacks [view_input_slacks $port $clock]
      }
      puts $channel "$kind $port $clock $clock_slew $data_slew $slacks"
    }
  }
}

set channel [open $view_sweep w]
puts $channel "axis clock $view_clock_slews"
puts $channel "axis data $view_data_slews"
puts $channel "axis load $view_loads"
foreach clock [all_clocks] {
  puts $channel "period [get_name $clock] [get_property $clock period]"
}

# check arcs with the level's derates
foreach clock_slew $view_clock_slews {
  set_input_transition $clock_slew $view_clock_ports
  foreach data_slew $view_data_slews {
    set_input_transition $data_slew $view_all_data
    view_write_inputs $channel check $clock_slew $data_slew
  }
}

# the model's own reading, without derates at ideal slews
unset_timing_derate
set_input_transition 0 $view_clock_ports
set_input_transition 0 $view_all_data
view_write_inputs $channel reference 0 0

# clock-to-output arcs without derates, over the clock's slew and the load
foreach clock_slew $view_clock_slews {
  set_input_transition $clock_slew $view_clock_ports
  foreach load $view_loads {
    set_load $load [get_ports -filter "direction == output"]
    foreach {port clock} $view_outputs {
      puts $channel "output $port $clock $clock_slew $load [view_port_slacks $port]"
    }
  }
}

# The model holds each clock pin as one capacitance, the pin's wire and its loads lumped, and the
# level's arcs are timed from an ideal source whose slew the wire only adds to. A parent's driver
# into the real wire is sooner, and its slew at the first clock buffer sharper, than into the lumped
# capacitance, so the level's clock read 3 to 4 ps later on the views than in timing of the whole
# layout (run record view-correlation). The clock pin's capacitance is set where the driver's delay
# into it, with the ideal source's arrival at the clock's first cells at the slew it gives, equals the
# arrival with the driver into the extracted wire. It is measured here and solved in
# scripts/view_model.py, for one driver, since a stronger driver sees less of the wire: with the mean
# of a BUFx8's and a BUFx12f's capacitance, the BUFx4 that a tree put at four lane pins read the lane's
# clock about 5 ps sooner on the views than flat. The views assume a BUFx8, the leaf buffer of every
# lane clock pin in the 112G tops of release 3.1's first layouts; the 112G tops' flow makes each lane
# clock pin's driver this cell (lane_clock_driver), and the standard tops drive them with BUFx12f.
if {![info exists view_clock_drivers]} {
  set view_clock_drivers {BUFx8_ASAP7_75t_R}
}
set view_pin_slews {0 5 10 15 20 25 30 40 50 60 80 120}
set view_driver_slew 20
set view_clock_fractions {0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.0 1.1}

# the clock's first cells: each load of the clock pin's net, read at the output of a one-output cell
proc view_clock_points {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] == 0} {
    error "view: no net named after clock port [get_full_name $port]"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "view: clock port [get_full_name $port] drives no pin"
  }
  set points {}
  foreach load $loads {
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    if {[llength $outputs] == 1} {
      lappend points $load $outputs
    } else {
      lappend points $load $load
    }
  }
  return $points
}

proc view_mean {pins property} {
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      error "view: no $property at [get_full_name $pin]"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $pins]}]
}

foreach port $view_clock_ports {
  set name [get_full_name $port]
  set loads {}
  set points {}
  foreach {load point} [view_clock_points $port] {
    lappend loads $load
    lappend points $point
  }
  puts $channel "clockpin $name capacitance [exec python3 scripts/view_model.py capacitance $view_model $name]"
  # the ideal source, over the slew at the pin
  foreach slew $view_pin_slews {
    set_input_transition $slew $port
    puts $channel "clockpin $name ideal $slew [view_mean $points arrival_max_rise]"
  }
  # each driver into the extracted wire
  foreach driver $view_clock_drivers {
    set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $view_driver_slew \
      -input_transition_fall $view_driver_slew $port
    puts $channel "clockpin $name wire $driver [view_mean $points arrival_max_rise]"
  }
}
# each driver into a lumped capacitance, the wire taken out; this replaces the extracted wire of the
# clock pins' nets, so it comes last
foreach port $view_clock_ports {
  set name [get_full_name $port]
  set loads {}
  foreach {load point} [view_clock_points $port] {
    lappend loads $load
  }
  set total [exec python3 scripts/view_model.py capacitance $view_model $name]
  foreach driver $view_clock_drivers {
    set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $view_driver_slew \
      -input_transition_fall $view_driver_slew $port
    foreach fraction $view_clock_fractions {
      set capacitance [expr {$fraction * $total}]
      sta::set_pi_model $port 0 0 $capacitance
      foreach load $loads {
        sta::set_elmore $port $load 0
      }
      puts $channel "clockpin $name lumped $driver [format %.4f $capacitance] [view_mean $loads arrival_max_rise] \
[view_mean $loads slew_max_rise]"
    }
  }
}
close $channel

# The fast view serves hold, so its clock-to-output arcs are the earliest paths; the slow and typical
# views keep the latest, which the model holds.
set view_options {}
if {$corner eq "fast"} {
  set view_options --early
}
exec python3 scripts/view_model.py rewrite {*}$view_options $view_model $view_sweep >@ stdout
