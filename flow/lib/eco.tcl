# every signal net with the pins on it and where their cells stand
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

proc changed_nets {before} {
    set block [ord::get_db_block]
    set after [net_pins]
    set changed {}
    dict for {name entries} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
            lappend changed [$block findNet $name]
        }
    }
    return $changed
}

# cells whose nets are unchanged are locked around legalization, so that only new and resized
# cells move; a resized read register, which the place stage fixed beside its SRAM, is freed
proc lock_unchanged_cells {before} {
    set touched [dict create]
    foreach net [changed_nets $before] {
        foreach iterm [$net getITerms] {
            dict set touched [[$iterm getInst] getName] 1
        }
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $touched [$inst getName]]} {
            if {$status eq "FIRM"} {
                $inst setPlacementStatus PLACED
            }
        } elseif {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Tie cells that global placement carried away from their one load are put back on its pin, for
# legalization to place beside it. A long tie net breaks the tighter fast-corner slew limit at SRAM
# BIST inputs.
proc return_ties_to_loads {limit} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        set output [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads [lmap iterm [[$output getNet] getITerms] {
            expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
        }]
        if {[llength $loads] != 1} {
            continue
        }
        lassign [iterm_center [lindex $loads 0]] x y
        lassign [iterm_center $output] tie_x tie_y
        if {abs($x - $tie_x) + abs($y - $tie_y) <= [flow_dbu $limit]} {
            continue
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

# repair_timing can leave hold misses that it will not touch (RSZ-0064), so each remaining endpoint
# with setup slack to spare gets a delay cell of its own ahead of its pin, for a few rounds
proc mend_hold_endpoints {master rounds} {
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port] || [get_property $pin slack_max] < $::hold_fix_setup_room} {
                continue
            }
            lappend pins [get_full_name $pin]
        }
        set pins [lsort -unique $pins]
        if {![llength $pins]} {
            break
        }
        foreach pin $pins {
            set name [format "holdfix_%d" [incr ::hold_fix_index]]
            insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
            incr added
        }
    }
    return $added
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}


# Clock leaf nets whose sinks see a slow edge get a buffer of their own for each group of sinks
# that lie within span microns of each other along x. The net above the new buffers then counts as
# a net above the leaf level and gets the clock rule. A net whose sinks form one group is left, since
# its edge is set by its load and not by its length.
proc split_slow_clock_leaves {ports limit span master} {
    set added 0
    foreach port $ports {
        dict for {net entry} [clock_tree_nets $port] {
            set sinks [dict get $entry sinks]
            if {![llength $sinks] || [llength [dict get $entry children]]} {
                continue
            }
            set worst 0
            foreach iterm $sinks {
                set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
            if {$worst <= $limit} {
                continue
            }
            set ordered [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [iterm_center $iterm] 0] $iterm}]]
            set groups {}
            set group {}
            set start 0
            foreach item $ordered {
                lassign $item x iterm
                if {[llength $group] && $x - $start > [flow_dbu $span]} {
                    lappend groups $group
                    set group {}
                }
                if {![llength $group]} {
                    set start $x
                }
                lappend group $iterm
            }
            lappend groups $group
            if {[llength $groups] < 2} {
                continue
            }
            foreach group $groups {
                buffer_loads $net $group $master [format "clkleaf_%d" [incr ::clock_leaf_index]]
                incr added
            }
            puts [format "%s: sink slew %.3f ns, %d sinks in %d groups" [$net getName] $worst [llength $sinks] [llength $groups]]
        }
    }
    return $added
}

# clock nets above the leaf level that have no rule yet
proc clock_nets_without_rule {ports} {
    return [lmap net [clock_upper_nets $ports] {
        if {[$net getNonDefaultRule] ne "NULL"} continue
        set net
    }]
}

# the highest number that instances named prefix_N carry
proc highest_index {prefix} {
    set highest 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] - index]} {
            set highest [expr {max($highest, $index)}]
        }
    }
    return $highest
}

# spread of clock arrivals over every sink of a clock, macro pins included
proc clock_sink_spread {port} {
    set tree [clock_tree_nets $port]
    set arrivals [lmap iterm [subtree_sinks $tree [lindex [dict keys $tree] 0]] {pin_arrival $iterm}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# instances of the registers on port paths: those that an input reaches through logic alone, and
# those that reach an output so
proc port_registers {} {
    set insts [dict create]
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set insts [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set insts [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $insts
}

# Port registers whose clock comes more than limit ahead of the mean arrival over all sinks of the
# clock get a buffer of their own for each leaf net, which delays them toward the mean. The clocks
# check holds each port register to the mean within its bar.
proc delay_early_port_registers {port limit master} {
    set tree [clock_tree_nets $port]
    set sinks [subtree_sinks $tree [lindex [dict keys $tree] 0]]
    set arrivals [lmap iterm $sinks {pin_arrival $iterm}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    set ports [port_registers]
    set groups [dict create]
    set late 0
    foreach iterm $sinks arrival $arrivals {
        if {![dict exists $ports [[$iterm getInst] getName]]} {
            continue
        }
        if {$arrival - $mean > $limit} {
            incr late
        } elseif {$mean - $arrival > $limit} {
            dict lappend groups [$iterm getNet] $iterm
        }
    }
    set added 0
    dict for {net loads} $groups {
        buffer_loads $net $loads $master [format "clkport_%d" [incr ::clock_port_index]]
        incr added
    }
    puts [format "%s: mean sink arrival %.3f ns, %d port register groups delayed, %d port registers late by more than %.3f ns" \
        $port $mean $added $late $limit]
    return $added
}

# Nets with loads whose driver the loaded parasitics leave unannotated, in whole or in part, read
# from report_parasitic_annotation, which lists the unannotated drivers and then the partially
# unannotated ones, each list after its count line.
proc unannotated_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set block [ord::get_db_block]
    set counts {}
    set names {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
            lappend counts $count
            continue
        }
        if {![llength $counts]} {
            error "unparsed line ahead of the annotation counts: $line"
        }
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
            set term [$block findBTerm $name]
        }
        if {$term eq "NULL"} {
            error "unparsed line in the annotation report: $line"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    if {[llength $counts] != 2} {
        error "the annotation report holds [llength $counts] of its two count lines"
    }
    return [lsort -unique $names]
}

# pins that a report of report_check_types -violators marks VIOLATED
proc violating_pins {path} {
    set pins {}
    foreach line [split [read_text $path] \n] {
        if {[string first VIOLATED $line] < 0} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            error "unparsed line in $path: $line"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# Saves the routed database as name.odb and runs flow/ofp/eco_probe.tcl on it in a session of its
# own. Returns the nets without full parasitics and the pins over a limit.
proc probe_routed_database {name} {
    write_db $::build_dir/$name.odb
    set result $::build_dir/$name.nets
    file delete -force $result
    set ::env(ECO_PROBE) $name
    set ::env(BUILD_DIR) $::build_dir
    set log [flow_report $name log]
    if {[catch {exec openroad -no_init -exit $::flow_root/flow/ofp/eco_probe.tcl > $log 2>@1} message]} {
        error "the extraction probe failed ($message), see $log"
    }
    flow_require $result
    set opens {}
    set pins {}
    set ended 0
    foreach line [split [read_text $result] \n] {
        if {$line eq ""} {
            continue
        }
        lassign $line kind value count
        switch -- $kind {
            open {lappend opens $value}
            limit {lappend pins $value}
            end {
                if {$value != [llength $opens] || $count != [llength $pins]} {
                    error "$result counts $value and $count but lists [llength $opens] and [llength $pins]"
                }
                set ended 1
            }
            default {error "unparsed line in $result: $line"}
        }
    }
    if {!$ended} {
        error "$result has no end line"
    }
    return [list $opens $pins]
}

# SRAM clock pins that come more than limit ahead of the latest sink of the clock get a buffer ahead
# of their own clock buffer, up to the given number, which brings them toward the registers. The tree
# is balanced on placement estimates, and the routed arrivals can put a macro's clock ahead of every
# register.
proc delay_early_macro_clocks {port limit master stages} {
    set tree [clock_tree_nets $port]
    set sinks [subtree_sinks $tree [lindex [dict keys $tree] 0]]
    set late [tcl::mathfunc::max {*}[lmap iterm $sinks {pin_arrival $iterm}]]
    set added 0
    foreach iterm $sinks {
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set before [pin_arrival $iterm]
        for {set stage 0} {$stage < $stages && $late - [pin_arrival $iterm] > $limit} {incr stage} {
            set input [stage_input [[net_driver [$iterm getNet]] getInst]]
            insert_clock_stage $input [[ord::get_db] findMaster $master] [format "clkmacro_%d" [incr ::clock_macro_index]]
            incr added
        }
        puts [format "%s: clock at %.3f ns, %d stages, then %.3f ns, latest sink %.3f ns" \
            [$macro getName] $before $stage [pin_arrival $iterm] $late]
    }
    return $added
}

# An instance pin by the name that a timing report gives it. The database keeps the brackets of an
# instance name escaped (u_tpl_buf\[0\].u_macro), and the report does not.
proc report_iterm {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    set cut [string last / $name]
    if {$iterm eq "NULL" && $cut > 0} {
        set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
        set iterm [$block findITerm $inst[string range $name $cut end]]
    }
    return $iterm
}

# Segments of a net's routed wire, each {x1 y1 x2 y2} in database units, vias left out. Each PATH,
# JUNCTION, SHORT or VWIRE op of the wire's encoding starts a new chain of points.
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $starts} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                set point [lrange [$decoder getPoint] 0 1]
            } else {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            if {[llength $last] && $last ne $point} {
                lappend segments [concat $last $point]
            }
            set last $point
        }
    }
    return $segments
}

# The wire as a graph: each point a node named x,y, each segment split at the end points of the
# others that lie on it, so that a branch meets the trunk at a node.
proc wire_graph {segments} {
    set points {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        lappend points [list $x1 $y1] [list $x2 $y2]
    }
    set points [lsort -unique $points]
    set graph [dict create]
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set inner {}
        foreach point $points {
            lassign $point x y
            if {($x == $x1 && $x == $x2 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
                ($y == $y1 && $y == $y2 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
                lappend inner [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
            }
        }
        set chain [list [list $x1 $y1]]
        foreach entry [lsort -integer -index 0 $inner] {
            lappend chain [lrange $entry 1 2]
        }
        lappend chain [list $x2 $y2]
        for {set i 1} {$i < [llength $chain]} {incr i} {
            lassign [lindex $chain [expr {$i - 1}]] xa ya
            lassign [lindex $chain $i] xb yb
            set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
            dict lappend graph $xa,$ya [list $xb,$yb $length]
            dict lappend graph $xb,$yb [list $xa,$ya $length]
        }
    }
    return $graph
}

# Nodes that lie on one pin of the net joined to each other at no length: the router joins the parts
# of a wire through a pin's own shapes, and on net47199 and net47173 of run 2026-12-25-repair the
# decoded wire was in two parts that met only inside the driver's pin or a diode's pin.
proc join_pin_nodes {graph net} {
    foreach term [$net getITerms] {
        set box [$term getBBox]
        set inside [lmap node [dict keys $graph] {
            lassign [split $node ,] x y
            expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] ? $node : [continue]}
        }]
        for {set i 1} {$i < [llength $inside]} {incr i} {
            set a [lindex $inside 0]
            set b [lindex $inside $i]
            dict lappend graph $a [list $b 0]
            dict lappend graph $b [list $a 0]
        }
    }
    return $graph
}

proc wire_nearest_node {graph x y} {
    set best ""
    foreach node [dict keys $graph] {
        lassign [split $node ,] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# shortest routed distance and predecessor of each node from the source node
proc wire_distances {graph source} {
    set distance [dict create $source 0]
    set previous [dict create]
    set open [list $source]
    while {[llength $open]} {
        set node [lindex [lsort -command [list apply {{distance a b} {
            expr {[dict get $distance $a] - [dict get $distance $b]}
        }} $distance] $open] 0]
        set open [lsearch -all -inline -not -exact $open $node]
        foreach edge [dict get $graph $node] {
            lassign $edge next length
            set reach [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $reach < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $reach
                dict set previous $next $node
            }
        }
    }
    return [list $distance $previous]
}

proc wire_path {previous source target} {
    set path [list $target]
    while {[lindex $path 0] ne $source} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    return $path
}

# Pins over a limit on a net that the router took round an obstacle, at more than ratio times the
# span of its pins and over min_um of wire, get a repeater at the middle of the routed path from the
# driver to the farthest load over its limit (the farthest load, where the driver is over). The
# repeater drives every load whose routed path passes the middle. repair_design cannot do this: it
# buffers along a Steiner estimate, which runs straight over the SRAMs that the route goes round
# (place33776/A of run 2026-12-24-release: 454 um of span, 2,122 um of route).
# A net with a pin in staying gets the repeater whatever its detour, once its route is at least
# stay_min_um long.
proc repeat_detoured_nets {pins ratio min_um master prefix {staying {}} {stay_min_um 0}} {
    set block [ord::get_db_block]
    set done [dict create]
    set added 0
    set over_terms [dict create]
    foreach pin $pins {
        set iterm [report_iterm $pin]
        if {$iterm eq "NULL" && [string first / $pin] >= 0} {
            error "no pin $pin in the database"
        }
        if {$iterm ne "NULL"} {
            dict set over_terms [$iterm getName] 1
        }
    }
    set staying_nets [dict create]
    foreach pin $staying {
        set iterm [report_iterm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set staying_nets [[$iterm getNet] getName] 1
        }
    }
    foreach pin $pins {
        set iterm [report_iterm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [dict exists $done [$net getName]]} {
            continue
        }
        set net_ratio $ratio
        set net_min_um $min_um
        if {[dict exists $staying_nets [$net getName]]} {
            set net_ratio 0
            set net_min_um $stay_min_um
        }
        dict set done [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set segments [wire_segments $net]
        set length 0
        foreach segment $segments {
            lassign $segment x1 y1 x2 y2
            incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            lassign [iterm_center $term] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$length < $net_ratio * $span || $length < [flow_dbu $net_min_um]} {
            continue
        }
        set graph [join_pin_nodes [wire_graph $segments] $net]
        set source [wire_nearest_node $graph {*}[iterm_center $driver]]
        lassign [wire_distances $graph $source] distance previous
        set loads {}
        foreach term [$net getITerms] {
            if {$term ne $driver} {
                lappend loads [list $term [wire_nearest_node $graph {*}[iterm_center $term]]]
            }
        }
        set over [lmap entry $loads {
            expr {[dict exists $over_terms [[lindex $entry 0] getName]] ? $entry : [continue]}
        }]
        if {![llength $over]} {
            set over $loads
        }
        # A load whose nearest node the decoded wire does not join to the driver's is left out, and
        # a net with no such load left gets no repeater.
        set target ""
        foreach entry $over {
            set node [lindex $entry 1]
            if {![dict exists $distance $node]} {
                puts "[$net getName]: the decoded wire does not join [[lindex $entry 0] getName] to its driver,\
                    so the load is left out"
                continue
            }
            if {$target eq "" || [dict get $distance $node] > [dict get $distance $target]} {
                set target $node
            }
        }
        if {$target eq "" || [dict get $distance $target] == 0} {
            continue
        }
        set half [expr {[dict get $distance $target] / 2.0}]
        set path [wire_path $previous $source $target]
        for {set i 1} {[dict get $distance [lindex $path $i]] < $half} {incr i} {}
        set beyond [lindex $path $i]
        lassign [split [lindex $path [expr {$i - 1}]] ,] xa ya
        lassign [split $beyond ,] xb yb
        set step [expr {$half - [dict get $distance [lindex $path [expr {$i - 1}]]]}]
        set x [expr {$xa + ($xb > $xa ? $step : $xb < $xa ? -$step : 0)}]
        set y [expr {$ya + ($yb > $ya ? $step : $yb < $ya ? -$step : 0)}]
        set moved {}
        foreach entry $loads {
            lassign $entry term node
            if {[dict exists $distance $node] && $beyond in [wire_path $previous $source $node]} {
                lappend moved [$term getName]
            }
        }
        set name [format "%s_%d" $prefix [incr ::detour_repeater_index]]
        set dbu [$block getDbUnitsPerMicron]
        # one get_pins a name: given the list, get_pins finds no pin whose instance name has escaped
        # brackets (u_tpl_buf\[0\].u_macro/A_DIN[27]), since the list's form braces it
        set load_pins [concat {*}[lmap pin $moved {get_pins $pin}]]
        insert_buffer -buffer_cell $master -load_pins $load_pins -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts [format "%s: %.0f um routed over %.0f um of span, %s at %.1f %.1f um drives %s" [$net getName] \
            [expr {$length / double($dbu)}] [expr {$span / double($dbu)}] $name [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] $moved]
        incr added
    }
    return $added
}
