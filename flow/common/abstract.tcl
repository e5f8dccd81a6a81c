set level $::env(FLOW_LEVEL)
set output $::env(FLOW_OUTPUT)
source flow/$level/setup.tcl
source flow/common/platform.tcl
read_def $::env(FLOW_INPUT)

# One corner a session, or the view takes the slow clock-to-output. No input drivers: the model
# would count the clock port's driver into every arc.
set corner [lindex $corners 0]
set view_without_drivers 1

# Port delays are given against the clock edge here, not against a register's clock pin, since
# the view holds only the level's own arcs.
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# a graded view carries its grade in the library's name
set library $top
if {[info exists view_grade]} {
  append library _$view_grade
}
write_timing_model -library_name ${library}_$corner -cell_name $top ${output}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output.lef
}
puts "abstract: ${output}_$corner.lib written"
