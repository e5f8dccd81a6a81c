source flow/common/base_floorplan.tcl

swap_scan_flops $scan_enable

source flow/txffe/spares.tcl

report_design_area
