set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set reports $::env(TIMING_REPORTS)
set lane_count 8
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

# both levels' routed netlists, the lane eight times
read_verilog $lane_folder/outputs/txffe_lane.v
read_verilog $top_folder/outputs/txffe.v
link_design txffe
set lanes [get_cells -filter "ref_name == txffe_lane" *]
if {[llength $lanes] != $lane_count} {
  error "found [llength $lanes] lane instances, not $lane_count"
}

# parasitics of each level
proc read_parasitics {corner count} {
  read_spef $::top_folder/outputs/txffe.$corner.spef
  for {set index 0} {$index < $count} {incr index} {
    read_spef -path u_lane_$index $::lane_folder/outputs/txffe_lane.$corner.spef
  }
}
read_parasitics $corner $lane_count

set clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# The top's constraints see the lane as a block, so the memories' derate for their typical-only
# view is set here as the lane's constraints set it.
foreach memory {fakeregfile_128x64 fakeram_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# The constraints set output loads after the parasitics were read, which are timed wrongly until
# the parasitics are read again. Reading only the top's again drops the lanes' side of its port nets.
read_parasitics $corner $lane_count

report_parasitic_annotation > $reports/annotation.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_check_types -violators > $reports/violators.rpt

foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "flat: %s %s %s worst %.1f total %.1f" $mode $corner $check $worst $total]
}

# worst functional paths through the nets of a change, where one is named
if {[info exists ::env(TIMING_THROUGH)] && $::env(TIMING_THROUGH) ne ""} {
  set through [get_pins -of_objects [get_nets $::env(TIMING_THROUGH)]]
  if {![llength $through]} {
    error "no pin on the nets $::env(TIMING_THROUGH)"
  }
  report_checks -path_delay max -through $through -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/through.setup.rpt
  report_checks -path_delay min -through $through -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/through.hold.rpt
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1]
    if {![llength $paths]} {
      error "no $check path through the nets $::env(TIMING_THROUGH)"
    }
    set worst [get_property [lindex $paths 0] slack]
    puts [format "flat_through: %s %s %s worst %.1f" $mode $corner $check $worst]
  }
}
