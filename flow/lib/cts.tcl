# clock pins of every macro, taken off their nets
proc detach_macro_clocks {pin_name} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend detached [list $inst [[$iterm getNet] getName]]
        $iterm disconnect
    }
    return $detached
}

proc stage_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
        return NULL
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
        foreach pin {X Y} {
            if {[$inst findITerm $pin] ne "NULL"} {
                return [$inst findITerm $pin]
            }
        }
    } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        return [$inst findITerm GCLK]
    }
    return NULL
}

# clock nets that drive a buffer, an inverter or a clock gate, from the clock ports down
proc clock_upper_nets {ports} {
    set block [ord::get_db_block]
    set upper {}
    set seen [dict create]
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set drives_stage 0
        foreach iterm [$net getITerms] {
            set output [stage_output $iterm]
            if {$output eq "NULL"} {
                continue
            }
            set drives_stage 1
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
        if {$drives_stage} {
            lappend upper $net
        }
    }
    return $upper
}

# double width and spacing on the given layers
proc create_clock_rule {name layers width_factor spacing_factor} {
    set tech [ord::get_db_tech]
    set widths {}
    set spacings {}
    foreach name_layer $layers {
        set layer [$tech findLayer $name_layer]
        lappend widths $name_layer [flow_um [expr {$width_factor * [$layer getWidth]}]]
        lappend spacings $name_layer [flow_um [expr {$spacing_factor * [$layer getSpacing]}]]
    }
    create_ndr -name $name -width $widths -spacing $spacings
}

proc assign_clock_rule {name nets} {
    foreach net $nets {
        assign_ndr -ndr $name -net [$net getName]
    }
}

# late clock arrival at a pin
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# The macro gets a buffer of its own beside its clock pin, fed from the nearest net above its read
# registers that no clock gate lies on, since the macro must see every edge for its writes. The
# read registers sit behind a gate, so the pin comes early here and is brought up to them by the
# balancing that follows.
proc drive_macro_clock {macro clock_pin output_prefix buffer_master margin} {
    set block [ord::get_db_block]
    set reads [lmap pair [read_registers $macro $output_prefix] {[lindex $pair 0] findITerm CLK}]
    if {![llength $reads]} {
        error "[$macro getName]: no read registers"
    }
    set ordered [lsort -real -index 0 [lmap iterm $reads {list [pin_arrival $iterm] $iterm}]]
    set target [lindex $ordered 0 0]
    set pin [$macro findITerm $clock_pin]
    lassign [iterm_center $pin] px py
    set name [$macro getName]_clock
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    foreach item $ordered {
        set chain {}
        set feed [[lindex $item 1] getNet]
        while {$feed ne "NULL" && [net_driver $feed] ne "NULL"} {
            lappend chain $feed
            set driver_input [stage_input [[net_driver $feed] getInst]]
            set feed [expr {$driver_input eq "NULL" ? "NULL" : [$driver_input getNet]}]
        }
        set free 0
        for {set index 0} {$index < [llength $chain]} {incr index} {
            set driver [[net_driver [lindex $chain $index]] getInst]
            if {[string match *lgcp* [[$driver getMaster] getName]]} {
                set free [expr {$index + 1}]
            }
        }
        foreach candidate [lrange $chain $free end] {
            if {[llength [$candidate getITerms]] > 8} {
                continue
            }
            $input connect $candidate
            refresh_nets $candidate $net
            if {[pin_arrival $pin] <= $target - $margin} {
                return [list $macro $pin $target [$candidate getName]]
            }
            $input disconnect
            refresh_nets $candidate
        }
    }
    error "[$macro getName]: no ungated clock net with a load to spare reaches its pin before the read registers"
}

# estimated parasitics of nets changed in the database
proc refresh_nets {args} {
    foreach net $args {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}

proc stage_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# clock tree below a port: each net with the input pin of its driving stage, its child nets and
# its sink pins, in breadth-first order from the port
proc clock_tree_nets {port} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set children {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set output [stage_output $iterm]
            if {$output ne "NULL"} {
                if {[$output getNet] ne "NULL"} {
                    lappend children [$output getNet]
                }
            } elseif {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        dict set nets $net [dict create children $children sinks $sinks]
        lappend queue {*}$children
    }
    return $nets
}

proc subtree_sinks {tree net} {
    set sinks [dict get $tree $net sinks]
    foreach child [dict get $tree $net children] {
        lappend sinks {*}[subtree_sinks $tree $child]
    }
    return $sinks
}

# a clock stage put in series ahead of a driver's input
proc insert_clock_stage {input master name} {
    set block [ord::get_db_block]
    set parent [$input getNet]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$inst findITerm A] connect $parent
    [$inst findITerm X] connect $net
    set box [[$input getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    refresh_nets $parent $net
    return $inst
}

proc remove_clock_stage {inst input} {
    set parent [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $input connect $parent
    refresh_nets $parent
}

# a new buffer on a net, driving the given loads from the centre of their box
proc buffer_loads {net loads master name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $branch
    }
    $inst setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
        [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    $inst setPlacementStatus PLACED
    refresh_nets $net $branch
    return $inst
}

# Sinks gathered in order of x into clusters of at most size sinks, each within a square of the
# given diameter that starts at its leftmost sink.
proc cluster_sinks {sinks size diameter} {
    set reach [flow_dbu $diameter]
    set remaining [lsort -integer -index 1 [lmap iterm $sinks {list $iterm {*}[iterm_center $iterm]}]]
    set clusters {}
    while {[llength $remaining]} {
        lassign [lindex $remaining 0] - x0 y0
        set near {}
        set far {}
        foreach item $remaining {
            lassign $item iterm x y
            if {[llength $near] < $size && $x - $x0 <= $reach && abs($y - $y0) <= $reach / 2} {
                lappend near $item
            } else {
                lappend far $item
            }
        }
        lappend clusters [lmap item $near {lindex $item 0}]
        set remaining $far
    }
    return $clusters
}

# Sinks that share a net with further stages get buffers of their own, one for each cluster, so
# that a delay can be put ahead of them alone. One buffer for all of them drove lane-2 flops
# spread over 517 um, which read 157 ps of clock slew at the typical corner.
proc isolate_clock_sinks {port master size diameter} {
    set added 0
    dict for {net entry} [clock_tree_nets $port] {
        set sinks [dict get $entry sinks]
        if {![llength $sinks] || ![llength [dict get $entry children]]} {
            continue
        }
        foreach cluster [cluster_sinks $sinks $size $diameter] {
            buffer_loads $net $cluster $master [format "clkiso_%d" [incr ::clock_isolate_index]]
            incr added
        }
    }
    return $added
}

# leaf nets whose sinks spread wider than a cluster get a buffer for each cluster
proc split_wide_clock_leaves {port master size diameter} {
    set added 0
    dict for {net entry} [clock_tree_nets $port] {
        set sinks [dict get $entry sinks]
        if {![llength $sinks] || [llength [dict get $entry children]]} {
            continue
        }
        set clusters [cluster_sinks $sinks $size $diameter]
        if {[llength $clusters] < 2} {
            continue
        }
        foreach cluster $clusters {
            buffer_loads $net $cluster $master [format "clkwide_%d" [incr ::clock_wide_index]]
            incr added
        }
    }
    return $added
}

# Early branches are delayed from the top of the tree down, each by what its earliest sink lacks
# against the latest sink less the skew target, and never so far that a sink passes the latest
# arrival or its own bound (macro clock pins are bounded by their read registers).
proc balance_clock_tree {port skew_target masters step bounds_script} {
    set tree [clock_tree_nets $port]
    set all [subtree_sinks $tree [lindex [dict keys $tree] 0]]
    set latest [tcl::mathfunc::max {*}[lmap iterm $all {pin_arrival $iterm}]]
    set floor [expr {$latest - $skew_target}]
    set added 0
    foreach net [lrange [dict keys $tree] 1 end] {
        set sinks [subtree_sinks $tree $net]
        if {![llength $sinks]} {
            continue
        }
        set input [stage_input [[net_driver $net] getInst]]
        for {set round 0} {$round < 8} {incr round} {
            set arrivals [lmap iterm $sinks {pin_arrival $iterm}]
            set room [sink_room $sinks $arrivals $latest $bounds_script]
            set need [expr {$floor - [tcl::mathfunc::min {*}$arrivals]}]
            if {$need < $step || $room < $step} {
                break
            }
            set placed 0
            foreach master $masters {
                set inst [insert_clock_stage $input [[ord::get_db] findMaster $master] \
                    [format "clkbal_%d" [incr ::clock_balance_index]]]
                set shifted [lmap iterm $sinks {pin_arrival $iterm}]
                set delay [expr {[tcl::mathfunc::min {*}$shifted] - [tcl::mathfunc::min {*}$arrivals]}]
                if {[sink_room $sinks $shifted $latest $bounds_script] >= 0 && $delay <= $need + $step} {
                    set input [$inst findITerm A]
                    set placed 1
                    incr added
                    break
                }
                remove_clock_stage $inst $input
            }
            if {!$placed} {
                break
            }
        }
    }
    return $added
}

# the least distance of any sink to the latest arrival or to its own bound
proc sink_room {sinks arrivals latest bounds_script} {
    set room [expr {$latest - [tcl::mathfunc::max {*}$arrivals]}]
    foreach iterm $sinks arrival $arrivals {
        set bound [{*}$bounds_script $iterm]
        if {$bound ne ""} {
            set room [expr {min($room, $bound - $arrival)}]
        }
    }
    return $room
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# worst and total negative slack of each corner, setup and hold
proc report_corner_slack {path} {
    set lines {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        foreach check {max min} {
            set worst [sta::worst_slack_scene $scene $check]
            set total [sta::total_negative_slack_scene_cmd $scene $check]
            lappend lines [format "%-5s %-4s wns %9.3f ns tns %11.3f ns" $name $check \
                [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
        }
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# clock nets over the fanout limit get one buffer for each group of loads, grouped along x
proc split_clock_fanout {port limit master} {
    set added 0
    dict for {net entry} [clock_tree_nets $port] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set ordered [lsort -integer -index 0 [lmap iterm $loads {list [lindex [iterm_center $iterm] 0] $iterm}]]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set first 0} {$first < [llength $ordered]} {incr first $size} {
            set group [lmap item [lrange $ordered $first [expr {$first + $size - 1}]] {lindex $item 1}]
            buffer_loads $net $group $master [format "clksplit_%d" [incr ::clock_split_index]]
            incr added
        }
    }
    return $added
}

# The tree builder hangs each clock gate on a leaf net, so a gate's own tree comes on top of a full
# register tree. Each gate is fed instead by a buffer of its own on the deepest net above it whose
# driver switches early enough for the gate's registers to meet the median of the ungated ones.
# The buffer stands beside that driver, so that the long wire to the gate does not load the trunk.
proc hoist_clock_gates {port min_sinks master allowance} {
    set block [ord::get_db_block]
    set tree [clock_tree_nets $port]
    set root [lindex [dict keys $tree] 0]
    set parent [dict create]
    dict for {net entry} $tree {
        foreach child [dict get $entry children] {
            dict set parent $child $net
        }
    }
    set ungated {}
    foreach net [dict keys $tree] {
        set gated 0
        for {set up $net} {$up ne $root} {set up [dict get $parent $up]} {
            if {[string match *lgcp* [[[[net_driver $up] getInst] getMaster] getName]]} {
                set gated 1
                break
            }
        }
        if {!$gated} {
            lappend ungated {*}[dict get $tree $net sinks]
        }
    }
    set arrivals [lsort -real [lmap iterm $ungated {pin_arrival $iterm}]]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set gates {}
    foreach net [dict keys $tree] {
        if {$net eq $root} {
            continue
        }
        set gate [[net_driver $net] getInst]
        if {![string match *lgcp* [[$gate getMaster] getName]]} {
            continue
        }
        set sinks [subtree_sinks $tree $net]
        if {[llength $sinks] < $min_sinks} {
            continue
        }
        set clock [$gate findITerm CLK]
        set values [lsort -real [lmap iterm $sinks {pin_arrival $iterm}]]
        lappend gates [list [expr {[lindex $values [expr {[llength $values] / 2}]] - [pin_arrival $clock]}] $gate $sinks]
    }

    # the deepest trees first, since they need the nets nearest the root
    # The search never passes another clock gate or an inverter, which would change the function.
    set moved 0
    foreach item [lsort -real -decreasing -index 0 $gates] {
        lassign $item latency gate sinks
        set clock [$gate findITerm CLK]
        set wanted [expr {$target - $latency - $allowance}]
        set best ""
        set highest ""
        set current [$clock getNet]
        set below $current
        while {$below ne $root} {
            if {[regexp {lgcp|_inv_} [[[[net_driver $below] getInst] getMaster] getName]]} {
                break
            }
            set up [dict get $parent $below]
            if {$up eq $root} {
                break
            }
            if {[llength [$up getITerms]] <= 8} {
                set highest $up
                if {[pin_arrival [net_driver $up]] <= $wanted} {
                    set best $up
                    break
                }
            }
            set below $up
        }
        if {$best eq ""} {
            set best $highest
        }
        if {$best eq ""} {
            continue
        }
        set name [format "clkhoist_%d" [incr ::clock_hoist_index]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set feed [odb::dbNet_create $block ${name}_net]
        $feed setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $feed
        $clock disconnect
        $clock connect $feed
        set box [[[net_driver $best] getInst] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        refresh_nets $current $best $feed
        incr moved
        puts [format "%s fed from %s instead of %s, %d sinks, %.3f ns below the gate, wanted at %.3f ns" \
            [$gate getName] [$best getName] [$current getName] [llength $sinks] $latency $wanted]
    }
    return $moved
}

# clock nets above the leaf level: nets that drive a clock stage and no sink
proc clock_trunk_nets {ports} {
    return [lmap net [clock_upper_nets $ports] {
        set sink 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [stage_output $iterm] eq "NULL"} {
                set sink 1
                break
            }
        }
        if {$sink} continue
        set net
    }]
}

# the global-routing cell of a point, on a grid from the die origin
proc gcell_of {x y pitch} {
    return [list [expr {$x / $pitch}] [expr {$y / $pitch}]]
}

# whether a point stands in the same or a neighbouring global-routing cell as any of the others
proc gcell_near {point others pitch} {
    lassign [gcell_of {*}$point $pitch] gx gy
    foreach other $others {
        lassign [gcell_of {*}$other $pitch] ox oy
        if {abs($gx - $ox) <= 1 && abs($gy - $oy) <= 1} {
            return 1
        }
    }
    return 0
}

# pin centres of a net, leaving out the given instance
proc net_points {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $skip} {
            lappend points [iterm_center $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Pins of one clock net above the leaf level that stand in the same or neighbouring global-routing
# cells share the router's pin-access guides on Metal1 to Metal3, and the detailed router then joins
# them there instead of on the clock layers. Each clock stage whose pin stands so near another pin of
# one of those nets is moved to the nearest place, in steps of two cells, where none is; the caller
# legalizes and repeats.
proc spread_clock_stages {ports gcell_um reach} {
    set pitch [flow_dbu $gcell_um]
    set trunk [dict create]
    foreach net [clock_trunk_nets $ports] {
        dict set trunk [$net getName] $net
    }
    set offsets {}
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            if {$i == 0 && $j == 0} continue
            lappend offsets [list [expr {$i * $i + $j * $j}] [expr {2 * $i * $pitch}] [expr {2 * $j * $pitch}]]
        }
    }
    set offsets [lsort -integer -index 0 $offsets]
    set moved 0
    set stuck 0
    dict for {name net} $trunk {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED" || [stage_output $iterm] eq "NULL"} continue
            # the stage's own trunk nets, with the other pins on each and its pins' centres
            set checks {}
            foreach own [$inst getITerms] {
                set own_net [$own getNet]
                if {$own_net eq "NULL" || ![dict exists $trunk [$own_net getName]]} continue
                lappend checks [list [iterm_center $own] [net_points $own_net $inst]]
            }
            set near 0
            foreach check $checks {
                if {[gcell_near {*}$check $pitch]} {
                    set near 1
                }
            }
            if {!$near} continue
            set done 0
            foreach offset $offsets {
                lassign $offset - dx dy
                set clear 1
                foreach check $checks {
                    lassign $check point others
                    lassign $point x y
                    if {[gcell_near [list [expr {$x + $dx}] [expr {$y + $dy}]] $others $pitch]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    lassign [$inst getLocation] x y
                    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
                    incr moved
                    set done 1
                    break
                }
            }
            if {!$done} {
                incr stuck
            }
        }
    }
    return [list $moved $stuck]
}

# rounds of spreading, each legalized, until no stage moves
proc spread_clock_tree {ports gcell_um reach rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [spread_clock_stages $ports $gcell_um $reach] moved stuck
        puts "spread round $round: $moved clock stages moved, $stuck with no clear place"
        detailed_placement
        if {$moved == 0} {
            break
        }
    }
}

# boxes of the supply stripes on a layer, with their via columns below
proc strap_boxes {layer_name} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# clock stages on the nets above the leaf level
proc clock_trunk_stages {ports} {
    set stages [dict create]
    foreach net [clock_trunk_nets $ports] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
            if {[$iterm isInputSignal] && [stage_output $iterm] eq "NULL"} continue
            dict set stages [$inst getName] $inst
        }
    }
    return [dict values $stages]
}

# The via stacks under each TopMetal1 stripe fill Metal2 to Metal5 over its width, so a clock stage
# under or beside one reached Metal4 only by a jog on Metal2 or Metal3. Each stage above the leaf
# level that lies within margin of a stripe moves sideways to the nearer clear side; the caller
# legalizes.
proc clear_strap_columns {ports layer_name margin} {
    set straps [strap_boxes $layer_name]
    set gap [flow_dbu $margin]
    set moved 0
    foreach inst [clock_trunk_stages $ports] {
        set box [$inst getBBox]
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {[$box yMax] < $sy0 || [$box yMin] > $sy1} continue
            if {[$box xMax] <= $sx0 - $gap || [$box xMin] >= $sx1 + $gap} continue
            lassign [$inst getLocation] x y
            set left [expr {$sx0 - $gap - [$box xMax]}]
            set right [expr {$sx1 + $gap - [$box xMin]}]
            set shift [expr {abs($left) < abs($right) ? $left : $right}]
            $inst setLocation [expr {$x + $shift}] $y
            incr moved
            break
        }
    }
    return $moved
}
