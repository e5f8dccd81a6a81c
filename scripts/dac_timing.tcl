set level $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set reports $::env(TIMING_REPORTS)
set lane_folder $::env(TIMING_LANE)
set top_folder $::env(TIMING_TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]

# cells of every flavour at this corner, memories by their typical view
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

# The constraints set output loads after the parasitics were read, which are timed wrongly until
# the parasitics are read again, so both levels read them before and after the constraints.
if {$level eq "lane"} {
  read_verilog $lane_folder/outputs/txffe_lane.v
  link_design txffe_lane
  read_spef $lane_folder/outputs/txffe_lane.$corner.spef
  set clock_tree_built 1
  read_sdc $::env(TIMING_LANE_SDC)
  read_spef $lane_folder/outputs/txffe_lane.$corner.spef
  set ports [get_ports {dac_code[*]}]
} else {
  set lane_count 8
  read_verilog $lane_folder/outputs/txffe_lane.v
  read_verilog $top_folder/outputs/txffe.v
  link_design txffe
  set lanes [get_cells -filter "ref_name == txffe_lane" *]
  if {[llength $lanes] != $lane_count} {
    error "found [llength $lanes] lane instances, not $lane_count"
  }

  proc read_parasitics {corner count} {
    read_spef $::top_folder/outputs/txffe.$corner.spef
    for {set index 0} {$index < $count} {incr index} {
      read_spef -path u_lane_$index $::lane_folder/outputs/txffe_lane.$corner.spef
    }
  }
  read_parasitics $corner $lane_count
  set clock_tree_built 1
  read_sdc $::env(TIMING_TOP_SDC)

  # memories' derate for their typical-only view, as the lane's constraints set it
  foreach memory {fakeregfile_128x64 fakeram_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  }
  read_parasitics $corner $lane_count
  set ports [get_ports {dac_code_*}]
}
set_propagated_clock [all_clocks]
report_parasitic_annotation > $reports/annotation.rpt

# rising-edge registers of clk_tx
set launch {}
foreach pin [all_registers -rise_clock clk_tx -edge_triggered -clock_pins] {
  dict set launch [get_full_name $pin] $pin
}

# The path's points start at the register output, so the launching clock pin is found among the
# path's pins, which run back to the clock port. Clock and arrival queries on a pin free the path
# ends found before them, and this sta crashes on reading those afterwards, so they come last.
foreach port $ports {
  set name [get_full_name $port]
  foreach side {max min} {
    set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
    if {$end eq "" || [get_full_name [get_property $end endpoint]] ne $name} {
      puts "dac: $corner $side $name no path"
      continue
    }
    set data [get_property [lindex [get_property $end points] end] arrival]
    set register ""
    foreach pin [lreverse [[$end path] pins]] {
      if {[dict exists $launch [get_full_name $pin]]} {
        set register [dict get $launch [get_full_name $pin]]
        break
      }
    }
    if {$register eq "" || [lmap clock [get_property $register clocks] {get_name $clock}] ne "clk_tx"} {
      puts "dac: $corner $side $name no register"
      continue
    }
    set clock [get_property $register arrival_${side}_rise]
    puts [format "dac: %s %s %s %s clock %.3f data %.3f delay %.3f" $corner $side $name \
            [get_full_name $register] $clock $data [expr {$data - $clock}]]
  }
}
puts "dac: $corner done [llength $ports] ports"
