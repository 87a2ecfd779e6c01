source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/cts.tcl
source $flow_root/flow/lib/route.tcl

# Clock nets first: the nets above the leaf level that carry the clock rule are routed alone, on an
# empty field but for the power grid, before any signal net competes for the tracks over their pins.
# The later stages hold their wires (hold_net_wires) while they route the signals.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50
set diode_master sg13g2_antennanp
set antenna_rounds 3
set end_iteration 64

# The global router takes the clock layers for the nets that timing names clocks, so the SDC is read.
flow_load 4_cts {slow}
set ::clock_tree_built 1
flow_read_sdc $sdc_func func $signoff_corner(slow) slow
set_propagated_clock [all_clocks]

# clock rule
# The rule is put on only now, because repair_timing on nets with a rule stops with ODB-0445.
create_clock_rule clock_double $::grade(clock_layers) $::grade(clock_width_factor) $::grade(clock_spacing_factor)
set upper [clock_upper_nets {clk_core hclk clk_smp}]
assign_clock_rule clock_double $upper
puts "clock_double on [llength $upper] clock nets"

# SRAM pin diodes
set diodes [protect_macro_pins $diode_master]
puts "$diodes diodes beside SRAM pins"
detailed_placement
check_placement -verbose
global_connect

# Global route of every net, then a detailed route of the ruled nets alone while every other net is
# held unrouted (hold_unrouted_nets). With only the ruled nets handed to the global router
# (grt::add_net_to_route), the antenna repair after the detailed route crashed in
# grt::GlobalRouter::addDirtyNet, on the nets near its diodes that the router had not loaded.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -verbose
set held [hold_unrouted_nets [other_nets $upper]]
puts "[llength $held] other nets held unrouted"

# The detailed router draws the ruled nets on Metal4 and Metal5 alone (route_ruled_alone). With Metal2
# and Metal3 open to it, and no other net on the field, it still ran 934 Metal2 and Metal3 jogs of 2
# to 13 um between a pin and its Metal4 landing (clock route report on the 4_cts database of run
# 2026-12-24-detour, routed alone); on Metal4 and Metal5 alone it left none, and two spacing faults
# at an SRAM edge.
set deferred [route_ruled_alone 5_0_clock $diode_master $antenna_rounds $end_iteration]
release_net_wires $held

set unrouted [llength [lmap net $upper {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
set routed_others [llength [lmap net [other_nets $upper] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]
puts "FIGURE clock_first_nets [llength $upper]"
puts "FIGURE clock_first_unrouted $unrouted"
if {$unrouted > [llength $deferred] || $routed_others > 0} {
    error "$unrouted ruled clock nets without a wire, [llength $deferred] of them left to the signal route,\
        and $routed_others other nets with one after the clock route"
}
set faulty [nets_at_faults_with_wires [flow_report 5_0_clock drc]]
puts "FIGURE router_violations_on_wires [llength $faulty]"
if {[llength $faulty]} {
    error "[llength $faulty] nets with wires at routing faults, see [flow_report 5_0_clock drc]"
}

flow_save 5_0_clock

# The global router leaves the ruled nets alone from now on and gives them no parasitics, so the next
# stage reads theirs from this extraction. It runs after the save, since extraction drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/5_0_clock.spef.part
file rename -force $build_dir/5_0_clock.spef.part $build_dir/5_0_clock.spef
