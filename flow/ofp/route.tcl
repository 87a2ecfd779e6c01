source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/cts.tcl
source $flow_root/flow/lib/route.tcl
source $flow_root/flow/lib/held_route.tcl
source $flow_root/flow/grade/grade.tcl

set diode_master sg13g2_antennanp
set antenna_rounds 3
# In every detailed route with every ruled net held of the builds of 67a3696 and 5631991 (route stage,
# its antenna rounds, the ECO), the markers reached their floor of 2 to 8 by the fifth iteration and
# stayed there to the 64th.
set end_iteration 20
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set end_iteration $::env(DROUTE_END_ITER)
}

flow_load 5_1_grt
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# detailed route and antennas, with the trunk wires of the clock stage held (flow/ofp/clock_route.tcl,
# flow/lib/held_route.tcl)
# A ruled net without a wire, one that the clock stage left or whose register the global route stage
# moved, is routed with the signals, and so are the ruled nets that drive sinks. With the route loaded
# from the database and the clock stage's access points kept, the detailed route with the ruled nets
# held crashed as it wrote its access points back (signal 11 in odb::dbITerm::setAccessPoint, run of
# commit 9192d91); route_with_trunks_held drops them first.
set ruled [ruled_nets clock_double]
set trunks [ruled_trunk_nets clock_double]
set signatures [dict create]
foreach net $trunks {
    dict set signatures $net [net_state $net]
}
set deferred [route_with_trunks_held 5_2_route clock_double $::grade(clock_layers) $diode_master $antenna_rounds \
    $end_iteration]
puts "[llength $deferred] ruled clock nets without a wire: [lmap net $deferred {$net getName}]"
puts "FIGURE clock_first_trunks_held [llength $trunks]"
set redrawn [llength [lmap net $trunks {
    expr {$net ni $deferred && [net_state $net] ne [dict get $signatures $net] ? $net : [continue]}
}]]
set unrouted [llength [lmap net $ruled {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
puts "FIGURE clock_first_deferred_route [llength $deferred]"
puts "FIGURE clock_first_redrawn_route $redrawn"
if {$redrawn > 0 || $unrouted > 0} {
    error "the signal route changed the pins or wires of $redrawn held clock trunk nets and left $unrouted unrouted"
}

flow_save 5_2_route

set violations [route_violations [flow_report 5_2_route drc]]
puts "FIGURE router_violations $violations"
if {$violations > 0} {
    error "$violations routing violations, see [flow_report 5_2_route drc]"
}
report_design_area
