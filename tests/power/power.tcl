foreach name {POWER_LIBS POWER_NETLIST POWER_TOP POWER_SDC POWER_SPEF POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL power: $name is not set"
    exit 1
  }
}
set out $::env(POWER_OUT)
set least_share [expr {[info exists ::env(POWER_MIN_SHARE)] ? $::env(POWER_MIN_SHARE) : 0.95}]

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

if {[catch {

# design
suppress_msg 1212
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# The written SDC names the slow libraries in its driving cells; the cells are taken from the typical ones.
set source [open $::env(POWER_SDC)]
set text [read $source]
close $source
regsub -all -- {-library \S+ } $text {} text
set full [open $out/func.sdc w]
puts $full $text
close $full

# Power is found before any clock is defined. The timer gives every pin of a clock network the
# clock's own rate and ignores the simulated one, which would count a gated clock as running.
set electrical [open $out/electrical.sdc w]
foreach line [split $text \n] {
  if {[regexp {^(set_load|set_driving_cell|set_input_transition) } $line]} {
    puts $electrical $line
  }
}
close $electrical
read_sdc $out/electrical.sdc
read_spef $::env(POWER_SPEF)

# activity of every pin from its net, and of the input ports, in transitions a ns
set_cmd_units -time ns
proc activity {name density duty} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr ::missing_nets
    return
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
set missing_nets 0
source $::env(POWER_ACTIVITY)

# share of the pins of cells with timing views that took the simulated activity
set pins 0
set annotated 0
set unannotated [open $out/unannotated.txt w]
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin net] eq "NULL" || [$pin is_pwr_gnd]} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    } else {
      puts $unannotated [plain $pin]
    }
  }
}
close $unannotated
set share [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "annotated %d of %d pins (%.2f %%), %d nets of the dump not in the netlist" \
  $annotated $pins [expr {100.0 * $share}] $missing_nets]

# instances
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} continue
  set cell [get_property $instance ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
  set figures [sta::instance_power $instance [sta::cmd_scene]]
  puts $table [join [list [plain $instance] $cell {*}$figures] \t]
  set totals [lmap sum $totals value $figures { expr {$sum + $value} }]
}
close $table
report_power -digits 6 > $out/report_power.txt
lassign $totals internal switching leakage total
puts [format "power total %.4f mW, internal %.4f, switching %.4f, leakage %.4f" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

if {$share < $least_share} {
  puts [format "FAIL power: activity annotates %.2f %% of the pins, less than %.0f %%" \
    [expr {100.0 * $share}] [expr {100.0 * $least_share}]]
  exit 1
}

} message]} {
  puts "FAIL power: $message"
  exit 1
}
puts "PASS power"
exit 0
