global_placement -timing_driven -density $place_density
report_stage global_place

# four chains, each a loop from its north port down a quarter of the lane and back
set chains [split_by_x [scan_flops] $scan_chain_count]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [keep_off_chain_end [order_as_loop [lindex $chains $chain] south] $synchronizer_first_stages]
  stitch_scan_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops
}

buffer_all_ports $port_buffer
estimate_parasitics -placement
repair_design -case_ports
fence_output_band $south_band {}
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
