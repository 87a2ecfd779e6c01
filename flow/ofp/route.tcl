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
set drawn [route_clock_first 5_2_route clock_double $::grade(clock_layers) $diode_master $antenna_rounds $end_iteration]
set redrawn [llength [lmap net $ruled {expr {[net_state $net] ne [dict get $signatures $net] ? $net : [continue]}}]]
puts "FIGURE clock_first_drawn_route $drawn"
puts "FIGURE clock_first_redrawn_route $redrawn"
if {$drawn > 0 || $redrawn > 0} {
    error "the signal route drew $drawn ruled clock nets and changed the pins or wires of $redrawn"
}

flow_save 5_2_route

set violations [route_violations [flow_report 5_2_route drc]]
puts "FIGURE router_violations $violations"
if {$violations > 0} {
    error "$violations routing violations, see [flow_report 5_2_route drc]"
}
report_design_area
