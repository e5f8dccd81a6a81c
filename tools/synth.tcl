set platform $env(FLOW_HOME)/platforms/asap7
set top $env(SYNTH_TOP)

set_thread_count $env(THREADS)

# slow corner in all three flavours, then the memories or the hardened lane, since the first file sets the units
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN; scan flops come only from the swap after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

set sources [list -top $top]
foreach folder $env(SYNTH_INCLUDES) {
  lappend sources -include $folder
}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend sources -blackbox $module
}
read_rtl {*}$sources {*}$env(SYNTH_FILES)
foreach module $env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy -in_place $module
}
if {[llength $env(SYNTH_RESETS)]} {
  set_reset_inputs $env(SYNTH_RESETS)
}

# Registers stay as written, equal copies included, so that the coefficient replicas survive and the
# sign-off's register checks and the equivalence proof pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages $env(SYNTH_STAGES)
report_results
report_cell_usage > $env(SYNTH_REPORTS)/cells.rpt
report_design_area > $env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 20 -group_path_count 5 > $env(SYNTH_REPORTS)/paths.rpt
write_netlist -flat -paths $env(SYNTH_NETLIST)
