set kind $::env(CORRELATION_KIND)
set mode $::env(CORRELATION_MODE)
set corner $::env(CORRELATION_CORNER)
set output $::env(CORRELATION_OUTPUT)
set lane_count 8
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]

foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

# the top on its lanes' views, the whole block flat, or the block's own view in a wrapper
set top_folder $::env(CORRELATION_TOP)
set lane_folder $::env(CORRELATION_LANE)
proc read_top_parasitics {} {
  read_spef $::top_folder/outputs/txffe.$::corner.spef
}
proc read_flat_parasitics {} {
  read_spef $::top_folder/outputs/txffe.$::corner.spef
  for {set index 0} {$index < $::lane_count} {incr index} {
    read_spef -path u_lane_$index $::lane_folder/outputs/txffe_lane.$::corner.spef
  }
}
switch $kind {
  views {
    read_liberty $::env(CORRELATION_VIEWS)/$::env(CORRELATION_VIEW_FILE)
    read_verilog $top_folder/outputs/txffe.v
    link_design txffe
    set reread read_top_parasitics
  }
  flat - block_flat {
    read_verilog $lane_folder/outputs/txffe_lane.v
    read_verilog $top_folder/outputs/txffe.v
    link_design txffe
    set reread read_flat_parasitics
  }
  block_view {
    read_liberty $::env(CORRELATION_VIEWS)/txffe_$corner.lib
    read_verilog $::env(CORRELATION_WRAPPER)
    link_design txffe_wrapper
    # the view's arcs count from its clock pins, which are the wrapper's ports
    read_sdc $::env(CORRELATION_SDC)
    set_propagated_clock [all_clocks]
    set reread {}
  }
}
if {$reread ne ""} {
  $reread
  set clock_tree_built 1
  read_sdc $::env(CORRELATION_SDC)
  if {$kind ne "views"} {
    # the lanes' own constraints carry twice the derate on the memories, whose view is typical only
    foreach memory {fakeregfile_128x64 fakeram_32x46} {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
      set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
    }
  }
  # set_load after the parasitics is timed wrongly until they are read again
  $reread
}

# A pin's slack inside a path leaves out the clock reconvergence credit that a path's endpoint takes,
# so both sides time without it; the credit is the top's common clock path on either side.
set sta_crpr_enabled 0

# Port delays count from a register that each session picks. The top on its views names its own,
# and flat timing of the same top counts from the same register, so that no requirement moves.
proc reference_lines {} {
  set file $::output.written.sdc
  write_sdc $file
  set lines {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}
proc line_clock {line} {
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    error "correlation: no clock in '$line'"
  }
  return $clock
}
proc line_reference {line} {
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    error "correlation: no reference pin in '$line'"
  }
  return $pin
}

if {$kind eq "views"} {
  set channel [open $output.references w]
  set seen {}
  foreach line [reference_lines] {
    set clock [line_clock $line]
    if {![dict exists $seen $clock]} {
      dict set seen $clock [line_reference $line]
      puts $channel "$clock [line_reference $line]"
    }
  }
  close $channel
} elseif {$kind eq "flat"} {
  set references [dict create]
  set channel [open $::env(CORRELATION_REFERENCES)]
  while {[gets $channel line] >= 0} {
    dict set references [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set lines [reference_lines]
  if {![llength $lines]} {
    error "correlation: no port delay counts from a register"
  }
  set moved {}
  foreach line $lines {
    regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port
    lappend moved $port
  }
  unset_input_delay [get_ports -quiet [lsort -unique $moved]]
  unset_output_delay [get_ports -quiet [lsort -unique $moved]]
  foreach line $lines {
    set clock [line_clock $line]
    if {![dict exists $references $clock]} {
      error "correlation: the views' session names no reference for $clock"
    }
    set named [dict get $references $clock]
    if {![llength [get_pins -quiet $named]]} {
      error "correlation: reference $named is not in the flat netlist"
    }
    regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $line "-reference_pin \[get_pins \{$named\}\]" line
    eval $line
  }
  puts "correlation: [llength $lines] port delays count from the named references"
} else {
  # the block against its view: every port from its clock's edge at the block's clock pin
  set channel [open $::env(CORRELATION_PORTS)]
  set inputs {}
  set outputs {}
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "input"} {
      lappend inputs [lindex $line 1] [lrange $line 2 end]
    } else {
      lappend outputs [lindex $line 1] [lindex $line 2]
    }
  }
  close $channel
  foreach {port clocks} $inputs {
    unset_input_delay [get_ports $port]
    set_input_delay -clock [lindex $clocks 0] 0 [get_ports $port]
    foreach clock [lrange $clocks 1 end] {
      set_input_delay -clock $clock 0 -add_delay [get_ports $port]
    }
  }
  foreach {port clock} $outputs {
    unset_output_delay [get_ports $port]
    set_output_delay -clock $clock 0 [get_ports $port]
  }
  if {$kind eq "block_flat"} {
    read_flat_parasitics
  }
}

# Worst slack across every lane pin: a view's pin, or flat the lane's port buffer on that pin.
proc flat_pin {lane port} {
  set leaves {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$port]] {
    if {![get_property $pin is_hierarchical]} {
      lappend leaves $pin
    }
  }
  return $leaves
}
set channel [open $output.slacks w]
set counted 0
if {$kind eq "views" || $kind eq "flat"} {
  for {set index 0} {$index < $lane_count} {incr index} {
    set lane u_lane_$index
    foreach pin [get_pins $lane/*] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk_tx"} continue
      if {$kind eq "views"} {
        set leaves [list $pin]
      } else {
        # a pin that no cell of the lane uses reads untimed, as on the view
        set leaves [flat_pin $lane $port]
      }
      set worst INF
      foreach leaf $leaves {
        set slack [get_property $leaf slack_$side]
        if {$worst eq "INF" || ($slack ne "INF" && $slack < $worst)} {
          set worst $slack
        }
      }
      puts $channel "$lane/$port [get_property $pin direction] $worst"
      incr counted
    }
  }
} else {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^clk_} $name]} continue
    puts $channel "$name [get_property $port direction] [get_property $port slack_$side]"
    incr counted
  }
}
close $channel
puts "correlation: $kind $mode $corner $counted pins"
