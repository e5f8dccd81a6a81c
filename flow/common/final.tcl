global_connect
check_placement -verbose

load_parasitics extraction
report_clocks final
report_corners final
report_stage final
