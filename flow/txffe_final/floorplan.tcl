source flow/common/base_floorplan.tcl

swap_scan_flops $scan_enable

report_design_area
