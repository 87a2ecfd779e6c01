source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/route.tcl
source $flow_root/flow/grade/grade.tcl

set diode_master sg13g2_antennanp
set antenna_rounds 3
set end_iteration 64
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set end_iteration $::env(DROUTE_END_ITER)
}

flow_load 5_1_grt
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# detailed route and antennas, with the wires of the clock stage held (flow/ofp/clock_route.tcl)
set ruled [ruled_nets clock_double]
set signatures [dict create]
foreach net $ruled {
    dict set signatures $net [net_state $net]
}
# A ruled net that the clock stage left to this route (route_ruled_alone) is routed with the signals.
set deferred [lmap net $ruled {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
set held [hold_net_wires $ruled [rule_spacing_margins clock_double $::grade(clock_layers)]]
puts "[llength $held] ruled clock nets held, [llength $deferred] routed with the signals: [lmap net $deferred {$net getName}]"
route_detailed 5_2_route $diode_master $antenna_rounds $end_iteration
release_net_wires $held
set redrawn [llength [lmap net $ruled {
    expr {$net ni $deferred && [net_state $net] ne [dict get $signatures $net] ? $net : [continue]}
}]]
set unrouted [llength [lmap net $ruled {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
puts "FIGURE clock_first_deferred_route [llength $deferred]"
puts "FIGURE clock_first_redrawn_route $redrawn"
if {$redrawn > 0 || $unrouted > 0} {
    error "the signal route changed the pins or wires of $redrawn held ruled clock nets and left $unrouted unrouted"
}

flow_save 5_2_route

set violations [route_violations [flow_report 5_2_route drc]]
puts "FIGURE router_violations $violations"
if {$violations > 0} {
    error "$violations routing violations, see [flow_report 5_2_route drc]"
}
report_design_area
