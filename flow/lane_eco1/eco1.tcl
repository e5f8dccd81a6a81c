# Metal change 1: CTRL bit 8 (main_hold) holds slot 1 while the other slots adapt. Its register is a
# spare flop on clk_tx with its write multiplexer, reset and scan multiplexer, and slot 1's step
# terms are forced to their no-step values at its adder while it is 1.
source flow/common/metal_eco.tcl
source $::env(ECO_CUT_POINTS)
set lengths [scan_chain_lengths $::env(ECO_CHAIN_LOG)]
set eco_touched {}
set eco_taken {}
set eco_used {}
set eco_pins {}
set cells_before [llength [[ord::get_db_block] getInsts]]

# setup slack of each step term before the change, from the extracted wires
load_parasitics extraction
set ordered {}
foreach cut $cut_points {
  set slack 1e9
  foreach pin [lindex $cut 2] {
    set slack [expr {min($slack, [get_property [get_pins $pin] slack_max])}]
  }
  lappend ordered [list $slack {*}$cut]
}
global_route -start_incremental

# centre of the adder pins that the cut points feed
set xs {}
set ys {}
foreach cut $cut_points {
  foreach pin [lindex $cut 2] {
    lassign [eco_point [eco_iterm $pin]] x y
    lappend xs $x
    lappend ys $y
  }
}
set centre [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]

# the register and its inverse
set flop [take_spare {flop} $centre]
set hold_n [eco_new_net main_hold_n]
eco_connect [$flop findITerm QN] $hold_n
puts [format "eco: %-18s %-22s %s" [$flop getName] [[$flop getMaster] getName] "main_hold register"]
lappend eco_used [list [$flop getName] [[$flop getMaster] getName] "main_hold register"]
set near [eco_point [$flop findITerm D]]


# The register's own output drives only an inverter and the scan chain. The step terms' gates take
# main_hold and a second inverted copy, so that the register's load stays light: a write presented
# in cycle w must reach a step at edge w+3.
set hold [eco_new_net main_hold]
spare_gate [take_spare {inv0 inv1} $near] [list A $hold_n Y $hold] "main_hold"
set hold_copy [eco_new_net main_hold_copy_n]
spare_gate [take_spare {inv0 inv1} $centre] [list A $hold Y $hold_copy] "main_hold, inverted for the step terms"

# Each step term is forced to its no-step value while held: an and with main_hold_copy_n for a term at 0,
# an or with main_hold for one at 1. The terms with the least setup slack go first and take the
# nearest AND2 or OR2; an OA21 or AO21 serves the others with its third input tied low.
set index 0
foreach cut [lsort -real -index 0 $ordered] {
  lassign $cut slack name value pins
  set term [eco_net $name]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [eco_point [eco_iterm $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set point [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  set held [eco_new_net main_hold_term_$index]
  if {$value == 0} {
    set gate [take_spare {and2} $point 0]
    if {$gate eq "NULL"} {
      set gate [take_spare {oa21} $point]
    }
    switch -glob [[$gate getMaster] getName] {
      AND2* { set connections [list A $term B $hold_copy Y $held] }
      OA21* { set connections [list A1 $term B $hold_copy Y $held] }
    }
  } else {
    set gate [take_spare {or2} $point 0]
    if {$gate eq "NULL"} {
      set gate [take_spare {ao21} $point]
    }
    switch -glob [[$gate getMaster] getName] {
      OR2* { set connections [list A $term B $hold Y $held] }
      AO21* { set connections [list A1 $term A2 $term B $hold Y $held] }
    }
  }
  spare_gate $gate $connections [format "step term %s, %d while held (slack %.1f ps before)" $name $value $slack]
  foreach pin $pins {
    eco_connect [eco_iterm $pin] $held
  }
  incr index
}

# the write multiplexer, the synchronous reset and the scan multiplexer
set write_n [[[eco_find_inst {^u_regs\.write_ctrl\$}] findITerm QN] getNet]
set data_n [[[eco_find_inst {^u_regs\.data_integer\[0\]\$}] findITerm QN] getNet]
set write [eco_new_net main_hold_write]
spare_gate [take_spare {inv0 inv1} $near] [list A $write_n Y $write] "CTRL write"
set data [eco_new_net main_hold_data]
spare_gate [take_spare {inv0 inv1} $near] [list A $data_n Y $data] "reg_data bit 8"
set kept [eco_new_net main_hold_kept]
spare_gate [take_spare {ao22} $near] [list A1 $write A2 $data B1 $write_n B2 $hold Y $kept] "write multiplexer"
set next [eco_new_net main_hold_next]
set reset [port_tree_net rst_n $near]
set gate [take_spare {and2} $near 0]
if {$gate eq "NULL"} {
  spare_gate [take_spare {oa21} $near] [list A1 $kept B $reset Y $next] "synchronous reset"
} else {
  spare_gate $gate [list A $kept B $reset Y $next] "synchronous reset"
}

set lengths [stitch_spare_flop $flop $next $lengths]

# route the touched nets again
eco_reroute
global_route -end_incremental -congestion_report_file $reports/eco1.congestion.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/eco1.drc.rpt
global_connect
check_placement -verbose

set cells_after [llength [[ord::get_db_block] getInsts]]
if {$cells_after != $cells_before} {
  eco_fail "$cells_before cells before the change and $cells_after after"
}

# the change's record: spares used, pins moved and chain lengths
puts "eco: [llength $eco_used] spare cells used, [llength $eco_pins] pins connected, [dict size $eco_touched] nets routed again"
foreach pin $eco_pins {
  puts "connected: $pin"
}
dict for {chain count} $lengths {
  puts "scan: scan_in\[$chain\] -> scan_out\[$chain\] through $count flops"
}

load_parasitics extraction
report_clocks eco1
report_corners eco1
report_stage eco1
report_checks -path_delay max -through [get_pins -of_objects [get_nets {main_hold*}]] -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/eco1.new_logic.setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_nets {main_hold*}]] -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/eco1.new_logic.hold.rpt
