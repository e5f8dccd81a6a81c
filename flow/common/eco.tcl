load_parasitics extraction
report_corners eco_start

# The func constraints hold scan_en at 0, which leaves its net without slews, while sign-off also
# judges it in shift. Its slew is counted and repaired with the case analysis lifted for a moment.
proc scan_enable_slew_misses {} {
  unset_case_analysis [get_ports $::scan_enable]
  set misses [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports $::scan_enable]
  return $misses
}

# The last misses, and hold slack under the floor that sign-off's single corners need, are repaired
# on the extracted wires; only the nets that changed are routed again. Slew misses open the round too.
set slew_misses [scan_enable_slew_misses]
puts "eco: $slew_misses pins over their slew limit"
if {![info exists eco_setup_floor]} {
  set eco_setup_floor 0
}

# Where the level names its shift constraints, hold is also judged in shift: the func constraints hold
# test_mode at 0, which leaves its paths to the reset synchronizers untimed in every stage before.
proc read_shift_constraints {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  read_sdc $::eco_shift_sdc
}
proc read_func_constraints {} {
  read_sdc $::sdc
  if {[info exists ::dac_hold_as_signoff]} {
    hold_codes_as_signoff 1
  }
}
set shift_hold_misses 0
if {[info exists eco_shift_sdc]} {
  read_shift_constraints
  report_corners eco_shift
  set shift_hold_misses [timing_missed -1e9 $eco_shift_hold_floor]
  read_func_constraints
  report_corners eco_start
}
if {[timing_missed $eco_setup_floor $eco_hold_floor] || $slew_misses > 0 || $shift_hold_misses} {
  set snapshot [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -setup_margin $eco_setup_floor
  repair_hold $hold_margin
  if {[info exists eco_shift_sdc]} {
    read_shift_constraints
    repair_hold $eco_shift_hold_margin
    read_func_constraints
  }
  detailed_placement
  filler_placement $filler_cells
  global_connect
  puts "eco: [unroute_changed $snapshot] nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/eco.drc.rpt
  load_parasitics extraction
}

report_clocks eco
report_corners eco
report_stage eco
