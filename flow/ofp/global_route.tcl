source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/cts.tcl
source $flow_root/flow/lib/route.tcl

# Metal2 and Metal3 carry most pin access, so they are derated most to keep detailed routing short.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_master sg13g2_antennanp
set congestion_iterations 50

# repair on the global route
# Routed nets between two repair buffers of 100 um and more came out up to 16% longer than their
# global route (99th percentile), which raises a wire-bound slew by about a third.
set slew_margin 25
set cap_margin 20
set setup_margin 0.0
set hold_margin 0.05
set repair_passes 10

flow_load 5_0_clock {slow fast}
set ::clock_tree_built 1
flow_read_sdc $sdc_func func $signoff_corner(slow) slow
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The clock stage routed the ruled clock nets (flow/ofp/clock_route.tcl). The cells on them are
# locked while repair legalizes, so that their pins stay under the wires.
set ruled [ruled_nets clock_double]
set signatures [dict create]
foreach net $ruled {
    dict set signatures $net [net_state $net]
}
flow_require $build_dir/5_0_clock.spef
# A ruled net that the clock stage left to the route stage has no wire yet, and the repairs here may
# give it a diode like any signal net.
set deferred [lmap net $ruled {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
# The cells on the ruled nets are also kept from resizing: in a run of commit 78e0d0d, repair_timing upsized two locked
# flops on ruled nets in place, and legalization stopped on their overlaps (DPL-0033).
set locked [lock_net_cells $ruled]
foreach inst $locked {
    $inst setDoNotTouch 1
}
puts "[llength $locked] cells on [llength $ruled] ruled clock nets locked and kept from resizing"

# global route, repair and antennas
route_global 5_1_grt $layer_adjustments $congestion_iterations $build_dir/5_1_grt_congested.odb
repair_on_global_route 5_1_grt $test_ports $slew_margin $cap_margin $setup_margin $hold_margin $repair_passes \
    $build_dir/5_0_clock.spef
# The antenna repair works with a margin below the limit, so the ruled nets, which the clock stage
# repaired on their routed wires, are held out of it: a diode on one would be a pin that its wire
# does not reach.
set held [hold_net_wires $ruled [rule_spacing_margins clock_double $::grade(clock_layers)]]
route_antennas 5_1_grt $diode_master
release_net_wires $held
unlock_cells $locked
foreach inst $locked {
    $inst setDoNotTouch 0
}
set redrawn [llength [lmap net $ruled {
    expr {$net ni $deferred && [net_state $net] ne [dict get $signatures $net] ? $net : [continue]}
}]]
puts "FIGURE clock_first_redrawn_grt $redrawn"
if {$redrawn > 0} {
    error "$redrawn ruled clock nets changed their pins or wires in the global route stage"
}

flow_save 5_1_grt

# reports
estimate_global_route_parasitics $build_dir/5_0_clock.spef
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [flow_report 5_1_grt timing_max_$corner]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [flow_report 5_1_grt timing_min_$corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report 5_1_grt electrical]
report_corner_slack [flow_report 5_1_grt timing_summary]
report_design_area
