set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {R RVT L LVT SL SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach {flavour vt} $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# slow corner
foreach {flavour vt} $flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# the platform bars the small and fractional drives to ease routing; scan flops come only from the swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.27
