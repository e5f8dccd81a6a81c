source flow/common/base_floorplan.tcl

# the base's die is the frozen outline
lassign $outline width height
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [dbu $width] || [$die yMax] != [dbu $height]} {
  error [format "the base die %.3f x %.3f um is not the frozen outline" [um [$die xMax]] [um [$die yMax]]]
}

swap_scan_flops $scan_enable

source flow/lane/spares.tcl

report_design_area
