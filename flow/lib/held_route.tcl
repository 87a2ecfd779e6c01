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
    set margins [rule_spacing_margins $rule_name $layers]
    set held [hold_net_wires $trunks $margins]
    puts "[hold_wire_patches $held $margins] patches of held wires added to their special wiring"
    puts "[llength $held] ruled trunk nets held, [llength $unrouted] ruled nets without a wire routed with the\
        other nets: [lmap net $unrouted {$net getName}]"
    route_detailed $stage $diode_master $rounds $end_iteration
    release_net_wires $held
    return $unrouted
}

# The rectangles (patches) of a routed wire, each {layer x0 y0 x1 y1}, which the path iterator does
# not give, so hold_net_wires leaves them out. The detailed router writes each patch as a path on its layer, a point and a RECT op with
# its four offsets from that point; one that follows anything else cannot be placed on a layer, and
# stops the procedure. Left out of a held net's special wiring, the patches were routed over: on the
# route stage of the build of e11eac4, 45 shorts, such as the Metal3 patch of a via stack of
# clknet_3_0__leaf_u_ahb_slave.u_wdata_gate.gated_clk at (412.80, 1789.62) um with
# clkwide_242_net, which the router's own check found on the database and the route did not.
proc wire_patches {wire} {
    set layers [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set layers [$layer getId] $layer
    }
    # opcodes of the wire encoding (odb dbWireCodec.h)
    set PATH 0
    set X 4
    set Y 5
    set VIA 7
    set TECH_VIA 8
    set RECT 14
    set patches {}
    set layer ""
    set x ""
    set y ""
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        set op [expr {[$wire getOpcode $i] & 0x1f}]
        set data [$wire getData $i]
        if {$op == $PATH} {
            set layer [expr {[dict exists $layers $data] ? [dict get $layers $data] : ""}]
            set x ""
            set y ""
        } elseif {$op == $X} {
            set x $data
        } elseif {$op == $Y} {
            set y $data
        } elseif {$op == $VIA || $op == $TECH_VIA} {
            set layer ""
        } elseif {$op == $RECT} {
            if {$layer eq "" || $x eq "" || $y eq "" || $i + 3 >= $count} {
                error "[[$wire getNet] getName]: a patch at opcode $i follows no point on a layer"
            }
            set dx0 $data
            set dy0 [$wire getData [incr i]]
            set dx1 [$wire getData [incr i]]
            set dy1 [$wire getData [incr i]]
            lappend patches [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
        }
    }
    return $patches
}

# The patches of the held wires (items of hold_net_wires) added to their special wiring, widened as
# the wires are; returns their number. The global route stage holds the ruled nets only for its
# antenna repair, which routes no wire; there, with the patches added, the legalizer stopped on
# DPL-0033 (build of 72d01c8), so only the detailed routes add them.
proc hold_wire_patches {held margins} {
    set count 0
    foreach item $held {
        lassign $item net wire swire
        foreach patch [wire_patches $wire] {
            lassign $patch layer x0 y0 x1 y1
            set margin 0
            if {[dict exists $margins [$layer getName]]} {
                set margin [dict get $margins [$layer getName]]
            }
            odb::dbSBox_create $swire $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
                [expr {$y1 + $margin}] NONE
            incr count
        }
    }
    return $count
}
