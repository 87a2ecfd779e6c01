source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/place.tcl
source $flow_root/flow/lib/cts.tcl
source $flow_root/flow/lib/route.tcl
source $flow_root/flow/lib/held_route.tcl
source $flow_root/flow/lib/eco.tcl

# The clock procedures re-estimate each net that they change. On the SPEF that is not done: a single
# net's estimate crashes without placement estimates (est::computeAverageCutResistance), and with
# them the resizer stops on the nets changed since (EST-0104). A changed net keeps its extracted
# parasitics, and a new one has none, which suits clock stages put in beside the pin that they drive.
proc refresh_nets {args} {}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Routed nets between two repair buffers of 100 um and more came out up to 16% longer than their
# global route (99th percentile), which raises a wire-bound slew by about a third.
set slew_margin 25
set cap_margin 20
set setup_margin 0.05
# sign-off read -0.020 ns of hold after a fresh route whose repair held 0.05 ns
set hold_margin 0.1
set repair_passes 10
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_master sg13g2_antennanp
set antenna_rounds 3
# In every detailed route with every ruled net held of the builds of 67a3696 and 5631991 (route stage,
# its antenna rounds, the ECO), the markers reached their floor of 2 to 8 by the fifth iteration and
# stayed there to the 64th.
set end_iteration 20
# sink slew at the slow corner above which a spread clock leaf net is split (the clocks check
# allows 150 ps at the typical corner)
set clock_leaf_slew 0.12
set clock_leaf_span 150.0
# skew over clk_core sinks above which the ECO runs
set skew_target 0.45
# hclk port registers more than this ahead of the mean sink arrival get a buffer (about 0.15 ns at
# the slow corner) on their clock; the clocks check allows 0.6 ns
set port_register_limit 0.5
set port_register_master sg13g2_buf_2
# SRAM clock pins more than this ahead of the latest clk_core sink get up to two sg13g2_buf_2 stages
# ahead of their clock buffer; the clock report allows 0.6 ns of skew
set macro_clock_limit 0.5
set macro_clock_stages 2
# clock stage spreading, as in the clock stage
set gcell_um 7.2
set spread_reach 3
set spread_rounds 4
set hold_passes 100
set hold_fix_index 0
set hold_fix_setup_room 1.5
# a tie cell further than this from its load is put back beside it
set tie_reach 20.0

# One repair of the changed design: electrical repair, setup and hold repair where asked,
# legalization with the unchanged cells locked, the clock rule on new clock nets, and the wires of every changed net taken off.
proc repair_changes {before timing} {
    # electrical and timing repair
    unset_case_analysis [get_ports $::eco_test_ports]
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    set_case_analysis 0 [get_ports $::eco_test_ports]
    if {$timing} {
        repair_timing -setup -setup_margin $::setup_margin -max_passes $::repair_passes
        repair_timing -hold -hold_margin $::hold_margin -max_passes $::hold_passes
        puts "[mend_hold_endpoints sg13g2_dlygate4sd3_1 3] delay cells put in where hold repair stopped"
    }

    # legalization
    # Clock stages are spread with the unchanged cells still locked, so that only changed and new
    # stages move: spread after the unlock, the ECO of commit 27e03db moved 90 routed clock stages,
    # and the 127 trunk nets on their pins lost their wires and were routed with the signals (917
    # exception shapes of the clock routing rule on its final database, none on the route stage's).
    set locked [lock_unchanged_cells $before]
    detailed_placement
    spread_clock_tree {clk_core hclk clk_smp} $::gcell_um $::spread_reach $::spread_rounds
    unlock_cells $locked
    check_placement -verbose
    global_connect

    # clock rule and changed wires
    # The rule goes on before the wires are taken off, and every changed net loses its wire, so that
    # no clock net that gains the rule keeps a wire drawn without it.
    set ruled [clock_nets_without_rule {clk_core hclk clk_smp}]
    assign_clock_rule clock_double $ruled
    puts "clock_double on [llength $ruled] new clock nets"
    set changed [lsort -unique [concat [changed_nets $before] $ruled]]
    puts "[llength $changed] nets changed, [destroy_net_wires $changed] of them lose their wires"
    return [llength $changed]
}

# The trunk nets held in the ECO's routes, by name: those held in every route so far that still have
# their wire. One that loses its wire leaves the list for good.
proc held_trunk_nets {} {
    set block [ord::get_db_block]
    set ::held_trunks [lmap name $::held_trunks {
        set net [$block findNet $name]
        expr {$net ne "NULL" && [$net getWire] ne "NULL" ? $name : [continue]}
    }]
    return [lmap name $::held_trunks {$block findNet $name}]
}

# rounds of extraction probe and mending after the ECO's route, and the margins of the timing
# repair on a probe's extraction
set probe_rounds 4
set probe_setup_margin 0.15
set probe_hold_margin 0.05
# A pin over its limit on a net routed at more than this many times the span of its pins, over at
# least detour_min_um of wire, gets a repeater at the middle of the route (repeat_detoured_nets).
set detour_ratio 2.0
set detour_min_um 200.0
set detour_master sg13g2_buf_8
# A pin over its limit in two probes in a row, through a round of repair_design, gets the repeater
# whatever the detour, once its route is this long: in the ECO of commit 27e03db three pins stayed at
# 0.62 ns of slew through three probes, on routes of 358 um (span 190 um) and 1,730 um (span 1,354 um).
set stay_min_um 100.0
# The func SDC holds scan_en and scan_mode at 0, and the resizer leaves a constant net alone, so
# both are freed while it repairs. The place stage freed scan_en alone, which left the 46 loads of
# scan_mode on one net of 2.0 ns slew (run 2026-12-23-closure).
set eco_test_ports [list $scan_enable_port scan_mode]

flow_load 6_1_fill {slow fast}
flow_source_rc $flow_root/flow/ofp/clock_rc.tcl
set ::clock_tree_built 1
flow_read_sdc $sdc_func func $signoff_corner(slow) slow
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# timing on the routed wires
# The parasitics come from the finish stage's SPEF, because extraction in this session would drop
# the router's patches and leave wires that the detailed router refuses (DRT-1010).
flow_require $build_dir/6_1_fill.spef
flow_read_spef $build_dir/6_1_fill.spef
report_corner_slack [flow_report 6_2_eco timing_before]
report_check_types -max_slew -max_capacitance -violators > [flow_report 6_2_eco electrical_before]
set misses [regexp -all {VIOLATED} [read_text [flow_report 6_2_eco electrical_before]]]
foreach name [sta::scenes] {
    foreach check {max min} {
        if {[sta::worst_slack_scene [sta::find_scene $name] $check] < 0} {
            incr misses
        }
    }
}

# repair
# The SPEF holds every unchanged net, and the resizer estimates the ones that it changes. Cells whose
# nets are unchanged keep their place, and only the changed nets are routed again, between
# global_route -start_incremental and -end_incremental, so the other nets keep their wires.
lassign [clock_sink_spread clk_core] early late
puts [format "clk_core sinks from %.3f to %.3f ns" $early $late]
if {$late - $early > $skew_target} {
    incr misses
}
# Ruled clock trunk nets keep their wires: the routes below hold them (route_with_trunks_held), and
# one that the ECO changes loses its wire and is routed with the signal nets.
set clock_signatures [dict create]
foreach net [ruled_trunk_nets clock_double] {
    dict set clock_signatures [$net getName] [wire_signature $net]
}
set clock_nets_drawn 0
if {$misses} {
    set before [net_pins]
    remove_fillers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # tie cells
    puts "[return_ties_to_loads $tie_reach] tie cells put back beside their loads"

    # clock leaves and port registers
    # The tree is not balanced again here: in run 2026-12-23-reroute, 60 delay stages put in on the
    # extracted arrivals left 0.667 ns of skew after the fresh route, and a trial without them 0.655.
    set clock_leaf_index [highest_index clkleaf]
    puts "[split_slow_clock_leaves {clk_core hclk clk_smp} $clock_leaf_slew $clock_leaf_span sg13g2_buf_4] buffers put in on spread clock leaf nets"
    set clock_port_index [highest_index clkport]
    puts "[delay_early_port_registers hclk $port_register_limit $port_register_master] buffers put in ahead of early hclk port registers"
    set clock_macro_index [highest_index clkmacro]
    puts "[delay_early_macro_clocks clk_core $macro_clock_limit $port_register_master $macro_clock_stages] stages put in ahead of early SRAM clocks"

    repair_changes $before 1

    # electrical repair on estimates
    # repair_design on the SPEF sizes a buffer for a net that it makes as if it drove no wire, since
    # such a net has no parasitics. The design is repaired once more on placement estimates, which
    # cover every net. The global route's estimates cannot serve: the routes that the incremental
    # router keeps for unchanged nets do not reach every pin (RSZ-0074).
    estimate_parasitics -placement
    repair_changes $before 0

    # route
    global_route -end_incremental
    # The ruled nets that drive sinks as well are not held, and kept the clock stage's wires up to
    # here. Routed around them, the ECO's detailed route left 40 of them with pins that their wires no
    # longer reached (DRT-0206, build of 64c54d6), so they lose their wires and are routed with the
    # signals on their guides.
    set trunks [ruled_trunk_nets clock_double]
    set mixed [lmap net [ruled_nets clock_double] {expr {$net in $trunks ? [continue] : $net}}]
    puts "[destroy_net_wires $mixed] ruled nets that drive sinks lose their wires"
    # Every route of this session holds the trunk nets that have a wire here, and no others. A trunk
    # net that the first route drew with the signals and a later route held came out of that route
    # with a wire of the router's own (u_async_fifo.g_entry[1].entry_clk in the first probe round of
    # run 2026-12-25-repair), so a net is held in every route of the session or in none.
    set ::held_trunks [lmap net $trunks {expr {[$net getWire] ne "NULL" ? [$net getName] : [continue]}}]
    incr clock_nets_drawn [llength [route_with_trunks_held 6_2_eco clock_double $::grade(clock_layers) $diode_master \
        $antenna_rounds $end_iteration [held_trunk_nets]]]

    # nets redrawn in part and slew on the extracted wires
    # Around the changed nets the detailed router redraws parts of unchanged double-width clock nets,
    # and in run 2026-12-23-closure r1 extraction left 118 of them with loads unjoined. Comparing
    # wire lengths flagged every one of the 1,180 ruled nets (run r2), since the router writes back
    # the wires of nets that it did not change as well. The routed database is therefore extracted
    # in a session of its own: each net whose loads the extraction does not reach loses its wire and
    # is routed again, and pins over their limit on the extracted wires are repaired on that
    # extraction, without margin, and the changed nets routed again.
    set probe_name 6_2_eco_probe
    set last_pins {}
    for {set round 0} {$round < $probe_rounds} {incr round} {
        lassign [probe_routed_database $probe_name] opens pins
        flow_read_spef $build_dir/$probe_name.spef
        # worst slack in seconds
        set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
        set hold_slack [tcl::mathfunc::min {*}[lmap name [sta::scenes] {sta::worst_slack_scene [sta::find_scene $name] min}]]
        puts [format "FIGURE eco_probe_round_$round %d nets without full parasitics, %d pins over a limit, setup %.3f ns, hold %.3f ns" \
            [llength $opens] [llength $pins] [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]
        set timing_miss [expr {$setup_slack < 0 || $hold_slack < 0}]
        if {(![llength $opens] && ![llength $pins] && !$timing_miss) || $round == $probe_rounds - 1} {
            break
        }
        set changed 0
        if {[llength $pins] || $timing_miss} {
            set before [net_pins]
            global_route -start_incremental
            set ::detour_repeater_index [highest_index detour]
            set staying [lmap pin $pins {expr {$pin in $last_pins ? $pin : [continue]}}]
            puts "[repeat_detoured_nets $pins $detour_ratio $detour_min_um $detour_master detour $staying $stay_min_um]\
                repeaters put in at the middle of detoured routes, or of the routes of [llength $staying] pins over\
                their limit in the last probe as well"
            set margins [list $slew_margin $cap_margin]
            set slew_margin 0
            set cap_margin 0
            repair_changes $before 0
            # timing on the extracted wires
            # In the trial of the ECO on the build of 64c54d6 the first repair read +0.089 ns of setup
            # on the finish stage's SPEF, and the extraction after the route -0.239 ns at the same
            # SRAM data pin: the nets that the repair changes or makes have no extracted parasitics
            # there. On the extraction of the routed ECO only this round's own changes are unmeasured.
            if {$setup_slack < 0} {
                repair_timing -setup -setup_margin $probe_setup_margin -max_passes $repair_passes
            }
            if {$hold_slack < 0} {
                repair_timing -hold -hold_margin $probe_hold_margin -max_passes $hold_passes
            }
            estimate_parasitics -placement
            set changed [repair_changes $before 0]
            lassign $margins slew_margin cap_margin
            global_route -end_incremental
        }
        set last_pins $pins
        set open_nets [lmap name $opens {
            set net [[ord::get_db_block] findNet $name]
            expr {$net eq "NULL" ? [continue] : $net}
        }]
        # A round that changes no net and finds no open one would route the same design again.
        if {![llength $open_nets] && !$changed} {
            puts "the repairs of probe round $round changed no net, so its figures stand"
            break
        }
        puts "[destroy_net_wires $open_nets] nets without full parasitics lose their wires"
        # a held trunk net that this round's repair changed has no wire, is routed with the signals, and
        # is held in no later route
        incr clock_nets_drawn [llength [route_with_trunks_held 6_2_eco clock_double $::grade(clock_layers) $diode_master \
            $antenna_rounds $end_iteration [held_trunk_nets]]]
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    set violations [route_violations [flow_report 6_2_eco drc]]
    puts "FIGURE router_violations $violations"
    if {$violations > 0} {
        error "$violations routing violations after the ECO, see [flow_report 6_2_eco drc]"
    }
}

set clock_nets_changed 0
set clock_nets_removed 0
dict for {name signature} $clock_signatures {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        incr clock_nets_removed
    } elseif {[wire_signature $net] ne $signature} {
        incr clock_nets_changed
    }
}
puts "FIGURE eco_clock_nets_drawn $clock_nets_drawn"
puts "FIGURE eco_clock_nets_changed $clock_nets_changed"
puts "FIGURE eco_clock_nets_removed $clock_nets_removed"
if {$clock_nets_changed > $clock_nets_drawn} {
    error "$clock_nets_changed ruled clock nets changed their wires, and the ECO drew only $clock_nets_drawn of them"
}

# final views
# They are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb.part
file rename -force $build_dir/final.odb.part $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "saved $build_dir/final.odb"

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
flow_read_spef $build_dir/final.spef
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [flow_report 6_final timing_max_$corner]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [flow_report 6_final timing_min_$corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report 6_final electrical]
report_corner_slack [flow_report 6_final timing_summary]
report_design_area
