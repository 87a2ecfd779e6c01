proc natural_index {inst} {
    if {[regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        return $index
    }
    return 0
}

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [natural_index $inst] $inst]
        }
    }
    set result {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend result [lindex $pair 1]
    }
    return $result
}

proc expect_count {list count what} {
    if {[llength $list] != $count} {
        error "expected $count $what, found [llength $list]"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [flow_um [$master getWidth]] [flow_um [$master getHeight]]]
}

proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
}

# side of the instance box nearest to its signal pins
proc macro_pin_edge {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set box [$inst getBBox]
    set gaps [dict create \
        S [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin]}] \
        N [expr {[$box yMax] - [tcl::mathfunc::min {*}$ys]}] \
        W [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin]}] \
        E [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs]}]]
    set best S
    dict for {side gap} $gaps {
        if {$gap < [dict get $gaps $best]} {
            set best $side
        }
    }
    return $best
}

# hard placement blockages around a macro, thin on its pin edge
proc add_macro_halo {inst halo pin_halo core_box} {
    lassign [inst_box $inst] x0 y0 x1 y1
    set edge [macro_pin_edge $inst]
    foreach side {S N W E} {
        set depth($side) [expr {$side eq $edge ? $pin_halo : $halo}]
    }
    set strips [list \
        [list [expr {$x0 - $depth(W)}] [expr {$y0 - $depth(S)}] [expr {$x1 + $depth(E)}] $y0] \
        [list [expr {$x0 - $depth(W)}] $y1 [expr {$x1 + $depth(E)}] [expr {$y1 + $depth(N)}]] \
        [list [expr {$x0 - $depth(W)}] $y0 $x0 $y1] \
        [list $x1 $y0 [expr {$x1 + $depth(E)}] $y1]]
    lassign $core_box cx0 cy0 cx1 cy1
    set block [ord::get_db_block]
    foreach strip $strips {
        lassign $strip sx0 sy0 sx1 sy1
        set sx0 [expr {max($sx0, $cx0)}]
        set sy0 [expr {max($sy0, $cy0)}]
        set sx1 [expr {min($sx1, $cx1)}]
        set sy1 [expr {min($sy1, $cy1)}]
        if {$sx1 - $sx0 < 0.01 || $sy1 - $sy0 < 0.01} {
            continue
        }
        odb::dbBlockage_create $block [flow_dbu $sx0] [flow_dbu $sy0] [flow_dbu $sx1] [flow_dbu $sy1] $inst
    }
    return $edge
}

# keep-out over a region that belongs to another block
proc block_region {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set box [list [flow_dbu $x0] [flow_dbu $y0] [flow_dbu $x1] [flow_dbu $y1]]
    odb::dbBlockage_create $block {*}$box
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            odb::dbObstruction_create $block $layer {*}$box
        }
    }
}

# pins spread evenly over a straight stretch of the die edge, on tracks, drawn inside the die
proc place_pin_row {names layer from to inward pitch_tracks} {
    set block [ord::get_db_block]
    set count [llength $names]
    if {$count == 0} {
        return
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set vertical_edge [expr {abs($x1 - $x0) < 0.001}]
    set track [expr {$vertical_edge ? $::track_pitch_y : $::track_pitch_x}]
    set length [expr {$vertical_edge ? abs($y1 - $y0) : abs($x1 - $x0)}]
    set pitch [expr {max($pitch_tracks, floor($length / $count / $track)) * $track}]
    if {$pitch * ($count - 1) > $length} {
        error "[lindex $names 0]: $count pins do not fit on [format %.1f $length] um of edge"
    }
    set start [expr {($vertical_edge ? min($y0, $y1) : min($x0, $x1)) + ($length - $pitch * ($count - 1)) / 2.0}]
    set start [expr {round($start / $track) * $track}]
    set half 0.36
    set offset [dict get {N 1 E 1 S -1 W -1} $inward]
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "no port $name"
        }
        if {$vertical_edge} {
            set location [list [expr {$x0 + $offset * $half}] $start]
            set size {0.72 0.2}
        } else {
            set location [list $start [expr {$y0 + $offset * $half}]]
            set size {0.2 0.72}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        set start [expr {$start + $pitch}]
    }
}

# A placed pin made deeper, from its edge of the outline in the given inward direction (N E S W, as
# place_pin_row); its edge and width stay.
proc deepen_pin {name depth inward} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
        error "no single placed pin $name"
    }
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    if {[llength $boxes] != 1} {
        error "pin $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
    switch $inward {
        N {set location [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $depth / 2.0}]]}
        S {set location [list [expr {($x0 + $x1) / 2.0}] [expr {$y1 - $depth / 2.0}]]}
        E {set location [list [expr {$x0 + $depth / 2.0}] [expr {($y0 + $y1) / 2.0}]]}
        W {set location [list [expr {$x1 - $depth / 2.0}] [expr {($y0 + $y1) / 2.0}]]}
        default {error "inward must be N, E, S or W, not $inward"}
    }
    set size [expr {$inward in {N S} ? [list [expr {$x1 - $x0}] $depth] : [list $depth [expr {$y1 - $y0}]]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# ports of each named bus or scalar, in bit order
proc ports_matching {args} {
    set result {}
    foreach base $args {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend found [list 0 $name]
            } elseif {[regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> bus index] && $bus eq $base} {
                lappend found [list $index $name]
            }
        }
        if {![llength $found]} {
            error "no port $base"
        }
        foreach pair [lsort -integer -index 0 $found] {
            lappend result [lindex $pair 1]
        }
    }
    return $result
}

proc unplaced_ports {} {
    set result {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ne "NONE"} {
                set placed 1
            }
        }
        if {!$placed} {
            lappend result [$bterm getName]
        }
    }
    return $result
}
