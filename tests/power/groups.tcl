foreach name {POWER_LIBS POWER_NETLIST POWER_TOP POWER_SDC POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL groups: $name is not set"
    exit 1
  }
}
set out $::env(POWER_OUT)
set macro_cells [expr {[info exists ::env(POWER_MACROS)] ? $::env(POWER_MACROS) : "fakeregfile_128x64 fakeram_32x46"}]

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

if {[catch {

suppress_msg 1212
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

set source [open $::env(POWER_SDC)]
set text [read $source]
close $source
regsub -all -- {-library \S+ } $text {} text
set copy [open $out/groups.sdc w]
puts $copy $text
close $copy
read_sdc $out/groups.sdc

# registers, cells that drive a clock under the mode's clocks, and macros
set groups [open $out/groups.txt w]
set macros {}
foreach cell $macro_cells {
  foreach instance [get_cells -quiet -filter "ref_name == $cell" *] {
    puts $groups "GROUP macro [plain $instance]"
    lappend macros [plain $instance]
  }
}
foreach instance [all_registers -cells] {
  if {[plain $instance] ni $macros} {
    puts $groups "GROUP sequential [plain $instance]"
  }
}
set drivers {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set drivers [plain [$pin instance]] 1
  }
}
foreach instance [dict keys $drivers] {
  if {$instance ni $macros} {
    puts $groups "GROUP clock $instance"
  }
}
foreach clock [all_clocks] {
  puts $groups "CLOCK [get_name $clock] [get_property $clock period]"
}
close $groups
puts "groups: [llength $macros] macros, [llength [all_registers -cells]] registers, [dict size $drivers] clock drivers"

} message]} {
  puts "FAIL groups: $message"
  exit 1
}
puts "PASS groups"
exit 0
