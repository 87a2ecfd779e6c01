# Detailed routes with the ruled clock trunk nets held
#
# The clock routing rule binds the clock nets above the leaf level, which drive clock stages and no
# sink (scripts/clock_route_report.tcl). Only those are held (hold_net_wires in flow/lib/route.tcl)
# while the route stage and the ECO route other nets; a ruled net that drives a sink as well is
# routed with the signals around its clock stage's wire, as a leaf is. Held, such nets left markers
# that no iteration of the router removed, because antenna diodes and the ECO's legalizer put cells
# beside their wires, which the router cannot move: in the route stage of the build of 5631991, 4 to 8
# markers on Metal2 and Via1 between clknet_leaf_212_clk_core and a signal net, and in the ECO of the
# build of 67a3696, 8 markers between three clock leaf nets of the lanes and the signal nets beside
# them (run 2026-12-25-repair). Uses clock_trunk_nets of flow/lib/cts.tcl.

# ruled nets that drive clock stages and no sink (clock_trunk_nets of flow/lib/cts.tcl)
proc ruled_trunk_nets {rule_name} {
    set trunks [dict create]
    foreach net [clock_trunk_nets {clk_core hclk clk_smp}] {
        dict set trunks $net 1
    }
    return [lmap net [ruled_nets $rule_name] {expr {[dict exists $trunks $net] ? $net : [continue]}}]
}

# Detailed route of every net without a wire, with the ruled trunk nets held, or the nets given as
# trunks in place of "ruled". Returns the ruled nets that had no wire, which are routed with the signals.
proc route_with_trunks_held {stage rule_name layers diode_master rounds end_iteration {trunks ruled}} {
    puts "[drop_access_points] access points of the last detailed route dropped"
    set unrouted [lmap net [ruled_nets $rule_name] {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
    if {$trunks eq "ruled"} {
        set trunks [ruled_trunk_nets $rule_name]
    }
    set held [hold_net_wires $trunks [rule_spacing_margins $rule_name $layers]]
    puts "[llength $held] ruled trunk nets held, [llength $unrouted] ruled nets without a wire routed with the\
        other nets: [lmap net $unrouted {$net getName}]"
    route_detailed $stage $diode_master $rounds $end_iteration
    release_net_wires $held
    return $unrouted
}
