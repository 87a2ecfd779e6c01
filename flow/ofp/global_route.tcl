source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/cts.tcl
source $flow_root/flow/lib/route.tcl

# where each pin of a net stands, and the size of its cell
proc pin_places {net} {
    return [lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]]
}

# The placed cells that drive the given nets or are clock stages on them (stage_output in
# flow/lib/cts.tcl), locked; unlock_cells frees them again.
proc lock_clock_stages {nets} {
    set locked [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            if {[$iterm isOutputSignal] || [stage_output $iterm] ne "NULL"} {
                $inst setPlacementStatus LOCKED
                dict set locked $inst 1
            }
        }
    }
    return [dict keys $locked]
}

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

# The clock stage routed the ruled clock nets (flow/ofp/clock_route.tcl). The clock stages on them
# are locked while repair legalizes, so that their pins stay under the wires. The registers on the
# ruled nets that also feed registers stay free, since repair must be able to size them and buffer
# at their pins: with them locked, repair_timing upsized two of them in place and legalization
# stopped on the overlaps (DPL-0033, run of commit 78e0d0d), and with them dont_touch repair_design
# stopped on a buffer at one's D pin (RSZ-3006, run of commit c7d85f3).
set ruled [ruled_nets clock_double]
set signatures [dict create]
set places [dict create]
foreach net $ruled {
    dict set signatures $net [net_state $net]
    dict set places $net [pin_places $net]
}
set unwired_before [llength [lmap net $ruled {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
flow_require $build_dir/5_0_clock.spef
set locked [lock_clock_stages $ruled]
puts "[llength $locked] clock stage cells on [llength $ruled] ruled clock nets locked"

# The ruled nets' wires are detached for the time of the repair. The global router destroys the wire
# of every net that the repair touches (the incremental route's update of dirty nets), whether or
# not its pins moved: in the run of commit 9192d91, 125 ruled nets lost their wires that way, 106 of
# them with every pin where it was. A net whose pins stand where they stood gets its wire back; one
# whose register moved or changed size does not, and the route stage routes it with the signals
# (route_with_ruled_held in flow/lib/route.tcl).
proc detach_ruled_wires {} {
    set ::detached [detach_net_wires $::ruled]
    puts "[llength $::detached] ruled clock nets' wires detached for the repair"
}

proc attach_unmoved_ruled_wires {} {
    set moved [attach_net_wires $::detached $::places pin_places]
    set ::moved_nets $moved
    puts "FIGURE clock_first_moved_grt [llength $moved]"
    puts "[llength $moved] ruled nets whose registers moved or changed size lose their wires: [lmap net $moved {$net getName}]"
}

# global route, repair and antennas
route_global 5_1_grt $layer_adjustments $congestion_iterations $build_dir/5_1_grt_congested.odb
detach_ruled_wires
repair_on_global_route 5_1_grt $test_ports $slew_margin $cap_margin $setup_margin $hold_margin $repair_passes \
    $build_dir/5_0_clock.spef
attach_unmoved_ruled_wires
# The antenna repair works with a margin below the limit, so the ruled nets, which the clock stage
# repaired on their routed wires, are held out of it: a diode on one would be a pin that its wire
# does not reach.
set held [hold_net_wires $ruled [rule_spacing_margins clock_double $::grade(clock_layers)]]
route_antennas 5_1_grt $diode_master
release_net_wires $held
unlock_cells $locked
set redrawn [llength [lmap net $ruled {
    expr {[$net getWire] ne "NULL" && [net_state $net] ne [dict get $signatures $net] ? $net : [continue]}
}]]
set unwired [llength [lmap net $ruled {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
puts "FIGURE clock_first_redrawn_grt $redrawn"
puts "FIGURE clock_first_unwired_grt $unwired"
if {$redrawn > 0} {
    error "$redrawn ruled clock nets changed their pins or wires in the global route stage"
}
if {$unwired != $unwired_before + [llength $moved_nets]} {
    error "$unwired ruled clock nets without a wire, against $unwired_before before the stage and\
        [llength $moved_nets] whose registers moved"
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
