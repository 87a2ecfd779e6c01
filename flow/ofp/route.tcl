source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/route.tcl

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

# detailed route and antennas
route_detailed 5_2_route $diode_master $antenna_rounds $end_iteration

flow_save 5_2_route

set violations [route_violations [flow_report 5_2_route drc]]
puts "FIGURE router_violations $violations"
if {$violations > 0} {
    error "$violations routing violations, see [flow_report 5_2_route drc]"
}
report_design_area
