set level $::env(BUDGET_LEVEL)
set reports $::env(BUDGET_REPORTS)
set lane_folder $::env(BUDGET_LANE)
set top_folder $::env(BUDGET_TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner slow
set lane_count 8

# cells of every flavour at SS, memories by their typical view
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

proc read_parasitics {} {
  if {$::level eq "lane"} {
    read_spef $::lane_folder/outputs/txffe_lane.$::corner.spef
    return
  }
  read_spef $::top_folder/outputs/txffe.$::corner.spef
  if {$::level eq "flat"} {
    for {set index 0} {$index < $::lane_count} {incr index} {
      read_spef -path u_lane_$index $::lane_folder/outputs/txffe_lane.$::corner.spef
    }
  }
}

proc put {args} {
  puts "budget: [join $args]"
}

proc arrivals {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {![string is double -strict $time]} {
      error "[get_full_name $pin] has no $property"
    }
    lappend times [format %.3f $time]
  }
  return $times
}

proc clock_arrivals {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set time [get_property $pin $property]
    if {![string is double -strict $time]} {
      error "[get_full_name $pin] has no clock $property"
    }
    lappend times [format %.3f $time]
  }
  return $times
}

# leaf pins on the flat net of a pin, the pin itself and hierarchical pins left out
proc net_pins {pin side} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other eq $pin || [$other is_hierarchical]} continue
    if {($side eq "load" && [$other is_load]) || ($side eq "driver" && [$other is_driver])} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc only {pins what} {
  if {[llength $pins] != 1} {
    error "$what: [llength $pins] pins ([lmap pin $pins {get_full_name $pin}])"
  }
  return [lindex $pins 0]
}

# the single input or output of a buffer or an inverter, with its sense
proc stage {instance direction} {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
    error "[get_full_name $instance] is not a buffer or an inverter"
  }
  set pins [get_pins -of_objects $instance -filter "direction == $direction"]
  return [list [only $pins "$direction of [get_full_name $instance]"] [$cell is_inverter]]
}

proc register_clock {pin} {
  if {![dict exists $::register_clocks [get_full_name [$pin instance]]]} {
    error "[get_full_name $pin] is not on a rising-edge register of clk_tx"
  }
  return [dict get $::register_clocks [get_full_name [$pin instance]]]
}

proc launch_registers {pin} {
  set found {}
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
    if {[$start is_top_level_port]} {
      error "[get_full_name $pin] is reached from the port [get_full_name $start]"
    }
    lappend found [register_clock $start]
  }
  if {![llength $found]} {
    error "no register launches [get_full_name $pin]"
  }
  return $found
}

proc capture_registers {pin} {
  set found {}
  foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
    lappend found [register_clock $end]
  }
  if {![llength $found]} {
    error "no register captures from [get_full_name $pin]"
  }
  return $found
}

if {$level eq "lane"} {
  read_verilog $lane_folder/outputs/txffe_lane.v
  link_design txffe_lane
} else {
  if {$level eq "top"} {
    read_liberty $lane_folder/txffe_lane_$corner.lib
  } else {
    read_verilog $lane_folder/outputs/txffe_lane.v
  }
  read_verilog $top_folder/outputs/txffe.v
  link_design txffe
  set lanes [get_cells -filter "ref_name == txffe_lane" *]
  if {[llength $lanes] != $lane_count} {
    error "found [llength $lanes] lane instances, not $lane_count"
  }
}

# Output loads set by the constraints after the parasitics are timed wrongly until the parasitics
# are read again, so they are read on both sides of the constraints.
read_parasitics
set clock_tree_built 1
if {$level eq "lane"} {
  read_sdc $::env(BUDGET_LANE_SDC)
} else {
  read_sdc $::env(BUDGET_TOP_SDC)
}
if {$level eq "flat"} {
  # the lane's derate for the memories' typical-only view, which the top's constraints do not see
  foreach memory {fakeregfile_128x64 fakeram_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  }
}
read_parasitics
report_parasitic_annotation > $reports/annotation.rpt

set register_clocks {}
foreach pin [all_registers -rise_clock clk_tx -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name [$pin instance]] $pin
}

# constraints as the timer holds them, and the clock reference of the budgets
if {$level ne "flat"} {
  write_sdc -no_timestamp -digits 3 $reports/constraints.sdc
  if {![dict exists $clk_tx_mean -reference_pin]} {
    error "the constraints give no reference pin for clk_tx: $clk_tx_mean"
  }
  set reference [dict get $clk_tx_mean -reference_pin]
  put reference [get_full_name $reference] {*}[clock_arrivals $reference]
}

# worst path of each budgeted port group
if {$level eq "lane"} {
  foreach {name ports} {
    west_sym_out {-to west_sym_out[*]} east_sym_out {-to east_sym_out[*]} dac_code {-to dac_code[*]}
    west_sym_in {-from west_sym_in[*]} east_sym_in {-from east_sym_in[*]}
  } {
    lassign $ports side pattern
    report_checks $side [get_ports $pattern] -path_delay max -group_path_count 1 -format json -digits 3 \
      > $reports/lane.$name.json
  }
}
if {$level eq "top"} {
  report_checks -to [get_ports dac_code_*] -path_delay max -group_path_count 1 -format json -digits 3 \
    > $reports/top.dac_code.json
}

# a lane pin's load, through any buffers and inverters of the top
proc follow {driver} {
  set stages {}
  set inverted 0
  while 1 {
    set loads [net_pins $driver load]
    if {![llength $loads]} {
      return {}
    }
    set load [only $loads "loads of [get_full_name $driver]"]
    if {[$load is_top_level_port]} {
      return [list port $load $stages $inverted]
    }
    set instance [$load instance]
    if {[string match u_lane_* [get_full_name $instance]]} {
      return [list lane $load $stages $inverted]
    }
    lassign [stage $instance output] driver sense
    lappend stages [get_full_name $instance]
    set inverted [expr {$inverted ^ $sense}]
  }
}

if {$level eq "lane"} {
  foreach pattern {west_sym_out[*] east_sym_out[*] dac_code[*]} {
    foreach port [get_ports $pattern] {
      set pin [sta::get_port_pin_error port $port]
      set buffer [only [net_pins $pin driver] "driver of [get_full_name $port]"]
      lassign [stage [$buffer instance] input] input sense
      put out [get_full_name $port] [get_full_name $input] $sense {*}[arrivals $input] {*}[arrivals $pin]
      foreach register [launch_registers $input] {
        put launch [get_full_name $port] [get_full_name $register] {*}[clock_arrivals $register]
      }
    }
  }
  foreach pattern {west_sym_in[*] east_sym_in[*]} {
    foreach port [get_ports $pattern] {
      set pin [sta::get_port_pin_error port $port]
      set buffer [only [net_pins $pin load] "loads of [get_full_name $port]"]
      lassign [stage [$buffer instance] output] output sense
      put in [get_full_name $port] [get_full_name $output] $sense {*}[arrivals $pin] {*}[arrivals $output]
      foreach register [capture_registers $output] {
        put capture [get_full_name $port] [get_full_name $register] {*}[clock_arrivals $register]
      }
    }
  }
}

if {$level eq "flat"} {
  # every lane output followed through the top to a neighbour's input or a top port
  set outputs {}
  foreach lane [lsort $lanes] {
    set name [get_full_name $lane]
    foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {![regexp {^(west_sym_out|east_sym_out|dac_code)\[} $port]} continue
      set buffer [only [net_pins $pin driver] "driver of [get_full_name $pin]"]
      lassign [stage [$buffer instance] input] input sense
      set path [follow $buffer]
      if {![llength $path]} {
        put open [get_full_name $pin]
        continue
      }
      lappend outputs [list $pin $buffer $input {*}$path]
    }
  }

  # worst paths into each lane input group, for the clock pessimism that flat timing removes
  set entries {}
  foreach output $outputs {
    lassign $output pin buffer input kind end
    if {$kind eq "lane"} {
      set entry [get_full_name [$end net]]
      if {![regexp {^(u_lane_\d+)/(west|east)_sym_in\[\d+\]$} $entry -> lane side]} {
        error "[get_full_name $pin] reaches [get_full_name $end] on $entry, not a neighbour's exchange input"
      }
      dict lappend entries $lane.$side $end
    }
  }
  dict for {group ends} $entries {
    report_checks -through $ends -path_delay max -group_path_count 20 -endpoint_path_count 1 -format json -digits 3 \
      > $reports/flat.$group.json
  }

  foreach output $outputs {
    lassign $output pin buffer input kind end stages inverted
    set times [concat [arrivals $input] [arrivals $buffer]]
    if {$kind eq "port"} {
      put dac [get_full_name $pin] [get_full_name $end] $inverted [llength $stages] \
        {*}$times {*}[arrivals [sta::get_port_pin_error port $end]]
    } else {
      lassign [stage [$end instance] output] output
      put link [get_full_name $pin] [get_full_name $end] [get_full_name [$end net]] $inverted [llength $stages] \
        {*}$times {*}[arrivals $end] {*}[arrivals $output]
      foreach register [capture_registers $output] {
        put capture [get_full_name $end] [get_full_name $register] {*}[clock_arrivals $register]
      }
    }
    foreach register [launch_registers $input] {
      put launch [get_full_name $pin] [get_full_name $register] {*}[clock_arrivals $register]
    }
  }

  # the top's own registers, one of which is the reference of the top's budgets
  dict for {instance pin} $register_clocks {
    if {![string match u_lane_* $instance]} {
      put top_clock [get_full_name $pin] {*}[clock_arrivals $pin]
    }
  }
}
puts "budget: done $level"
