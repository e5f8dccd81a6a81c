load_parasitics extraction
report_corners eco_start

# The last misses, and hold slack under the floor that sign-off's single corners need, are repaired
# on the extracted wires; only the nets that changed are routed again.
if {[timing_missed 0 $eco_hold_floor]} {
  set snapshot [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin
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
