global_placement -timing_driven -density $place_density
report_stage global_place

# one chain a domain, a loop from its west port along the strip and back
foreach {clock bit} $scan_chains {
  set domain [lmap cell [all_registers -clock $clock -edge_triggered] { [ord::get_db_block] findInst [get_full_name $cell] }]
  set flops [lmap inst $domain { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set flops [keep_off_chain_end [order_as_loop $flops east] $synchronizer_first_stages]
  stitch_scan_chain "scan_in\[$bit\]" "scan_out\[$bit\]" $flops
}

buffer_all_ports $port_buffer
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
