# Detailed route with the ruled clock nets held (route_with_ruled_held in flow/lib/route.tcl), and
# one more where faults remain. Antenna diodes and the ECO's legalizer put cells beside held clock
# wires, which the router cannot move, so a signal pin can be left at a fault against one: in the
# route stage of the build of 5631991, 4 to 5 markers on Metal2 and Via1 between
# clknet_leaf_212_clk_core and a signal net stayed through the antenna round's route, and in the
# ECO of the build of 67a3696, 8 markers between three clock leaf nets and the signal nets beside
# them stayed through all 64 iterations (run 2026-12-25-repair). Every net at a fault then loses its
# wire, held or not, and a second route draws them while the other ruled nets stay held. Returns the
# ruled nets that were routed with the signals.
proc route_held_with_retry {stage rule_name layers diode_master rounds end_iteration} {
    set ruled [ruled_nets $rule_name]
    set unheld [lmap net $ruled {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
    route_with_ruled_held $stage $rule_name $layers $diode_master $rounds $end_iteration
    set report [flow_report $stage drc]
    set faults [route_violations $report]
    puts "FIGURE ${stage}_faults_held_route $faults"
    if {$faults > 0} {
        set nets [nets_at_faults_with_wires $report]
        foreach net $nets {
            if {$net in $ruled && $net ni $unheld} {
                lappend unheld $net
            }
        }
        puts "[destroy_net_wires $nets] nets at the faults lose their wires: [lmap net $nets {$net getName}]"
        route_with_ruled_held $stage $rule_name $layers $diode_master $rounds $end_iteration
    }
    return $unheld
}
