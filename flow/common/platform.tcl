set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {R RVT L LVT SL SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach {flavour vt} $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# corners: slow for setup and hold, fast for hold, typical for the clock slew
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
} else {
  set corners {slow fast typical}
}
set corner_tags {slow SS fast FF typical TT}
set library_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach {flavour vt} $flavours {
    foreach {group release} $library_groups {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  # the memories have a typical view only; the lane's views come one a corner
  foreach lib $macro_libs {
    read_liberty -corner $corner [string map [list CORNER $corner] $lib]
  }
}

# the platform bars the small and fractional drives to ease routing; scan flops come only from the swap
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.27
set extraction_rules $platform/rcx_patterns.rules
set filler_cells {}
foreach {flavour vt} $flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
