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
proc repair_on_global_route {stage test_ports slew_margin cap_margin setup_margin hold_margin passes {routed_spef ""}} {
    estimate_global_route_parasitics $routed_spef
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

# Parasitics of the global route, and of the nets routed ahead of it from their extraction, since
# the global router gives a net that it did not route no wire.
proc estimate_global_route_parasitics {routed_spef} {
    estimate_parasitics -global_routing
    if {$routed_spef ne ""} {
        flow_read_spef $routed_spef
    }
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

# the wires of the given nets taken off
proc destroy_net_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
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

# Held wires
# The detailed router draws again any routed net near the nets that it routes, and wire type FIXED
# and dont_touch do not stop it (doc/routing.rst). A held net is made special for the time of a
# route, with its shapes copied as special wiring, which the router keeps as it finds it; the net's
# own wire is detached meanwhile and attached again afterwards, so its junctions and pin connections
# are those of the first route. Shapes on the layers named in margins are widened by the margin on
# every side, so that the router keeps other nets at the spacing of the held net's non-default rule.
proc hold_net_wires {nets margins} {
    set held {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                    continue
                }
                set layer [$shape getTechLayer]
                set margin 0
                if {[dict exists $margins [$layer getName]]} {
                    set margin [dict get $margins [$layer getName]]
                }
                odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
            }
        }
        $wire detach
        lappend held [list $net $wire $swire [take_guides $net]]
        $net setSpecial
    }
    return $held
}

# The router stops on the global-route guides of a special net (DRT-0218), so a held net's guides
# are taken off and put back with its wire.
proc take_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    return $guides
}

proc put_back_guides {net guides} {
    foreach entry $guides {
        lassign $entry layer via_layer x0 y0 x1 y1 congested jumper connected
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
}

# A net without a wire made special for the time of a route, which the router then leaves alone.
proc hold_unrouted_nets {nets} {
    set held {}
    foreach net $nets {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            error "[$net getName] has a wire, hold it with hold_net_wires"
        }
        lappend held [list $net NULL NULL [take_guides $net]]
        $net setSpecial
    }
    return $held
}

proc release_net_wires {held} {
    foreach item $held {
        lassign $item net wire swire guides
        if {$swire ne "NULL"} {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        put_back_guides $net $guides
        if {$wire ne "NULL"} {
            if {[$net getWire] ne "NULL"} {
                error "[$net getName] was routed while it was held"
            }
            $wire attach $net
        }
    }
    return [llength $held]
}

# Wires taken off their nets and kept, for the time of steps that would destroy them: the global
# router destroys the wire of every net that the resizer or legalization touches. attach_net_wires
# gives each net its wire back where the pins are as they were (places, a dict of the nets' pins by
# the command given), and destroys it where they are not; it returns the latter nets.
proc detach_net_wires {nets} {
    set detached {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $wire detach
        lappend detached [list $net $wire]
    }
    return $detached
}

proc attach_net_wires {detached places command} {
    set moved {}
    foreach item $detached {
        lassign $item net wire
        if {[$net getWire] ne "NULL"} {
            error "[$net getName] got a wire while its own was detached"
        }
        $wire attach $net
        if {[$command $net] ne [dict get $places $net]} {
            odb::dbWire_destroy $wire
            lappend moved $net
        }
    }
    return $moved
}

# the spacing of a non-default rule above each layer's own, in database units
proc rule_spacing_margins {rule_name layers} {
    set tech [ord::get_db_tech]
    set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        error "no non-default rule $rule_name"
    }
    set margins {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            error "rule $rule_name has no $name entry"
        }
        dict set margins $name [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
    return $margins
}

# the shapes of a net's wire, sorted, to tell whether a route drew it again
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]]
        }
    }
    return [lsort $shapes]
}

# a net's pins and wire, to tell whether a stage changed either
proc net_state {net} {
    return [list [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]] \
        [wire_signature $net]]
}

# nets that carry a non-default rule, and the nets other than the supplies that are not among the given ones
proc ruled_nets {rule_name} {
    set ruled {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $rule_name} {
            lappend ruled $net
        }
    }
    return $ruled
}

proc other_nets {nets} {
    set skip [dict create]
    foreach net $nets {
        dict set skip $net 1
    }
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $skip $net] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend others $net
    }
    return $others
}

# cells locked for a legalization, freed again
proc unlock_cells {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# The access points that a detailed route wrote into the database, taken off before a later route
# with held nets. The route stage's route with the ruled nets held crashed in
# odb::dbITerm::setAccessPoint as it wrote them back (run of commit 9192d91), on a database whose
# cells the resizer had changed after the clock stage's route had written its access points.
proc drop_access_points {} {
    set count 0
    foreach access_point [[ord::get_db_block] getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
        incr count
    }
    return $count
}

# Detailed route of the ruled clock nets, with nothing else to route: Metal4 and Metal5 are the only
# routing layers, so that each pin is reached by a straight stack of vias from Metal1, and faults
# left there are repaired with every signal layer open, which redraws only the nets at the faults.
# With every layer open from the start, the router ran Metal2 and Metal3 jogs between the pins and
# their Metal4 landings even on an empty field (doc/routing.rst, Clock nets first).
# The nets at the faults lose their wires first: a repair pass that started from their wires on
# Metal4 and Metal5 kept the one fault of the first trial, at the clk_smp port, a Metal2 pin on the
# notch edge whose Metal4 landing stands too near the notch's blockage. That fault stayed through
# the repair pass from an empty wire too (a run of the clock stage at commit 536d2a1), so a net
# still at a fault afterwards loses its wire again and is left to the route of the other nets,
# which drew it without fault in release 1.1. Returns those nets.
proc route_ruled_alone {stage diode_master rounds end_iteration} {
    set_routing_layers -signal $::clock_layers -clock $::clock_layers
    route_detailed $stage $diode_master $rounds $end_iteration
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set report [flow_report $stage drc]
    set faults [route_violations $report]
    puts "FIGURE ${stage}_faults_upper_layers $faults"
    set deferred {}
    if {$faults > 0} {
        set nets [nets_at_faults_with_wires $report]
        puts "[destroy_net_wires $nets] nets at the faults lose their wires: [lmap net $nets {$net getName}]"
        route_detailed $stage $diode_master $rounds $end_iteration
        set faults [route_violations $report]
        puts "FIGURE ${stage}_faults_every_layer $faults"
        if {$faults > 0} {
            set deferred [nets_at_faults_with_wires $report]
            destroy_net_wires $deferred
            puts "[llength $deferred] nets still at a fault are left to the route of the other nets:\
                [lmap net $deferred {$net getName}]"
        }
    }
    puts "FIGURE ${stage}_deferred [llength $deferred]"
    return $deferred
}

# nets named at the markers of a router's report that still have a wire
proc nets_at_faults_with_wires {path} {
    return [lmap net [fault_nets $path] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
}

# the nets that a router's report names as sources of its markers
proc fault_nets {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            # the report may print a bus bit's brackets without the escapes of the database's name
            set net [[ord::get_db_block] findNet [regsub -all {([][])} $name {\\\1}]]
        }
        if {$net eq "NULL"} {
            error "$path names net $name, which the block does not hold"
        }
        dict set nets $net 1
    }
    return [dict keys $nets]
}

# Detailed route with the ruled clock nets' wires held; a ruled net without a wire is routed with the
# other nets. A first route of those ruled nets alone, with every other net held unrouted, cannot
# share a session with the route of the signals: the second detailed route of such a session stopped
# on DRT-0218 ("Guide is not connected to design") for about a thousand signal nets that had been
# held in the first, both with their guides put back (route stage at commit 41ff0d7) and after a fresh
# global route (a trial of that stage, run 2026-12-24-clockheld). Returns the number of ruled nets
# that had no wire.
proc route_with_ruled_held {stage rule_name layers diode_master rounds end_iteration} {
    puts "[drop_access_points] access points of the last detailed route dropped"
    set ruled [ruled_nets $rule_name]
    set unrouted_ruled [lmap net $ruled {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
    set held [hold_net_wires $ruled [rule_spacing_margins $rule_name $layers]]
    puts "[llength $held] ruled clock nets held, [llength $unrouted_ruled] routed with the other nets:\
        [lmap net $unrouted_ruled {$net getName}]"
    route_detailed $stage $diode_master $rounds $end_iteration
    release_net_wires $held
    return [llength $unrouted_ruled]
}
