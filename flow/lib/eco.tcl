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

proc unlock_cells {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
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
