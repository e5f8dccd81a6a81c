# The base revision's database after its grid keeps the die, rows, tracks, pins, macros, taps,
# supply shapes and reserved M6 bands. Its logic and signal wiring go, so that the final netlist
# can take their place.
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts [format "base: %d cells removed, %d macros and taps kept, %d ports" $removed [llength [$block getInsts]] [llength [$block getBTerms]]]
