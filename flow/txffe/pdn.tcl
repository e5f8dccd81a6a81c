add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and M7 straps over everything; the M6 straps repeat the lanes' pattern, offset
# by the lanes' height, so that they meet the lanes' M6 pins and stay out of the bands.
define_pdn_grid -name strip -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $m5_straps offset pitch strap spacing
add_pdn_stripe -grid strip -layer M5 -width $strap -spacing $spacing -pitch $pitch -offset $offset
set period [band_period [um [[[ord::get_db] findMaster $lane_master] getHeight]] $band_period]
set strap_width 0.288
set strap_spacing 0.096
set pair_half [expr {$strap_width + $strap_spacing / 2}]
foreach centre [list [expr {$period / 6.0}] [expr {5.0 * $period / 6.0}]] {
  add_pdn_stripe -grid strip -layer M6 -width $strap_width -spacing $strap_spacing \
    -pitch $period -offset [expr {fmod($south_margin + $centre - $pair_half, $period)}]
}
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch {0.078 0.078}

# lanes: their M6 supply pins meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
  -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# the rails reach the die edge and would become pins there too
keep_supply_pins_on $supply_pin_layer
