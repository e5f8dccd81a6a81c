add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps across the bands and M6 straps between them; the M6 straps are the supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $m5_straps offset pitch strap spacing
add_pdn_stripe -grid lane -layer M5 -width $strap -spacing $spacing -pitch $pitch -offset $offset

# two pairs a period, each a quarter of the gap off its middle
set period [band_period [um [[[ord::get_db_block] getDieArea] dy]] $band_period]
set strap_width 0.288
set strap_spacing 0.096
set pair_half [expr {$strap_width + $strap_spacing / 2}]
foreach centre [list [expr {$period / 6.0}] [expr {5.0 * $period / 6.0}]] {
  add_pdn_stripe -grid lane -layer M6 -width $strap_width -spacing $strap_spacing \
    -pitch $period -offset [expr {$centre - $pair_half}]
}
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Each memory has M5 strap pairs of its own, centred on it, that meet every M4 supply bar and the
# M6 straps above. The lane's straps alone met the bars only near their ends, and brought all of a
# memory's current across the reserved band on two straps a net. Without a halo the lane's straps
# stop at the memory's edge; a halo cut them short of the rails beside it.
set memory_strap_pitch 0.9
set pair_width [expr {2 * $strap + $spacing}]
foreach memory [block_macros] {
  set name [$memory getName]
  set memory_width [um [[$memory getBBox] getDX]]
  set pairs [expr {int(($memory_width - $pair_width) / $memory_strap_pitch) + 1}]
  set memory_offset [expr {($memory_width - ($pairs - 1) * $memory_strap_pitch - $pair_width) / 2}]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [list "^[string map {. \\.} $name]\$"] -halo 0
  add_pdn_stripe -grid $name -layer M5 -width $strap -spacing $spacing -pitch $memory_strap_pitch -offset $memory_offset
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}

pdngen

# the rails reach the die edge and would become pins there too
keep_supply_pins_on $supply_pin_layer
