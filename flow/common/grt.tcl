global_route -congestion_report_file $reports/grt.congestion.rpt -verbose
load_parasitics global_routing
report_corners grt_routed

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion.rpt
check_placement -verbose

load_parasitics global_routing
report_clocks grt
report_corners grt
report_stage grt
