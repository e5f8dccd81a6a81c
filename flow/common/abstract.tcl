set level $::env(FLOW_LEVEL)
set output $::env(FLOW_OUTPUT)
source flow/$level/setup.tcl

# A parent's views are written on its children's views, whatever its layout read, and on their
# shift views in shift.
set macro_libs [string map {_built_ _} $macro_libs]
if {[info exists ::env(FLOW_VIEW_MODE)] && $::env(FLOW_VIEW_MODE) eq "shift"} {
  set macro_libs [string map {txffe_lane_CORNER txffe_lane_shift_CORNER} $macro_libs]
}
source flow/common/platform.tcl
read_def $::env(FLOW_INPUT)

# One corner a session, or the view takes the slow clock-to-output. No input drivers: the model
# would count the clock port's driver into every arc.
set corner [lindex $corners 0]
set view_without_drivers 1

# Port delays are given against the clock edge here, not against a register's clock pin, since
# the view holds only the level's own arcs. A view of shift mode is written beside each corner's.
set view_mode func
if {[info exists ::env(FLOW_VIEW_MODE)]} {
  set view_mode $::env(FLOW_VIEW_MODE)
}
if {$view_mode eq "shift"} {
  set sdc [string map {_func.sdc _shift.sdc} $sdc]
  set output ${output}_shift
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# a graded view carries its grade in the library's name
set library $top
if {[info exists view_grade]} {
  append library _$view_grade
}
# the model as written, which the standard grade's tops were laid out on, and the view from it
if {$view_mode eq "shift"} {
  append library _shift
}
write_timing_model -library_name ${library}_$corner -cell_name $top ${output}_built_$corner.lib
file copy -force ${output}_built_$corner.lib ${output}_$corner.lib
source flow/common/view_arcs.tcl
if {$view_mode eq "shift"} {
  file delete ${output}_built_$corner.lib
}
if {$corner eq "slow" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $output.lef
}
puts "abstract: ${output}_$corner.lib written"
