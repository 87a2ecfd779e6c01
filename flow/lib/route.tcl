# An antenna diode beside each input of every macro and beside each gate input that a macro drives.
# The macro abstracts carry no antenna values, so repair_antennas cannot see these nets.
proc protect_macro_pins {diode_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_master]
    set pin [lindex [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
    }] 0]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tied_net $net]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend targets [list $iterm $net]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
                        lappend targets [list $load $net]
                    }
                }
            }
        }
    }
    set count 0
    foreach target $targets {
        lassign $target iterm net
        set diode [odb::dbInst_create $block $master macro_antenna_$count]
        [$diode findITerm $pin] connect $net
        lassign [iterm_position $iterm] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
    return $count
}

# a net driven by a tie cell, which stands next to its one pin
proc tied_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc iterm_position {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# markers in a router's report, which is left empty when there are none
proc route_violations {path} {
    if {![file exists $path]} {
        error "no router report $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [regexp -all -line {^\s*violation type:} $text]
}

# congested gcells in the global router's report, which has the detailed router's format
proc congestion_markers {path} {
    return [route_violations $path]
}

# Global route of every net without wires. Without -allow_congestion the router stops with an error
# while any layer still overflows; the route is then saved to congested_db, if one is named, so that
# the congestion map can be read against the database. The report file also lists edges that the
# router's final table counts as clear, so it is only summed.
proc route_global {stage layer_adjustments iterations {congested_db ""}} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    set report [flow_report $stage congestion]
    file delete $report
    if {[catch {global_route -congestion_iterations $iterations -congestion_report_file $report -verbose} message]} {
        if {$congested_db ne ""} {
            write_db $congested_db
        }
        error "global route overflows: $message"
    }
    set markers 0
    if {[file exists $report]} {
        set markers [congestion_markers $report]
    }
    puts "FIGURE grt_overflow 0"
    puts "FIGURE grt_congestion_markers $markers"
}

# Repair on parasitics of the global route, which see the detours around the macros that the
# placement estimate misses. The resizer routes the nets that it changes incrementally, and the cells
# that legalization moves are routed again after it. scan_en is freed for the electrical repair.
proc repair_on_global_route {stage test_ports slew_margin cap_margin setup_margin hold_margin passes} {
    estimate_parasitics -global_routing
    report_corner_slack [flow_report $stage timing_before_repair]
    unset_case_analysis [get_ports $test_ports]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports $test_ports]
    repair_timing -setup -setup_margin $setup_margin -max_passes $passes
    repair_timing -hold -hold_margin $hold_margin -max_passes $passes
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    global_connect
}

# antenna diodes on the global route
proc route_antennas {stage diode_master} {
    repair_antennas $diode_master -iterations 5 -ratio_margin 10
    check_placement -verbose
    global_connect
    check_antennas -report_file [flow_report $stage antennas]
}

# Detailed route, then a few rounds of antenna repair. Each round reroutes the nets that got a
# diode, so the count is kept small.
proc route_detailed {stage diode_master rounds end_iteration} {
    set route_args [list -droute_end_iter $end_iteration -output_drc [flow_report $stage drc] \
        -drc_report_iter_step 10 -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
        repair_antennas $diode_master -iterations 1
        detailed_route {*}$route_args
    }
    check_antennas -report_file [flow_report $stage antennas]
    global_connect
}

# every signal and clock wire taken off, special (power) wiring kept
proc destroy_signal_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
