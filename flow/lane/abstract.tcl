set level lane
set output $::env(FLOW_OUTPUT)
source flow/lane/setup.tcl
source flow/common/platform.tcl
read_db $::env(FLOW_INPUT)

# the view is written without input drivers and with the slow corner alone loaded
set view_without_drivers 1
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${top}_slow -cell_name $top ${output}_slow.lib
write_abstract_lef -bloat_occupied_layers $output.lef
puts "abstract: ${output}_slow.lib and $output.lef written"
