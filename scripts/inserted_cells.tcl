# usage: DATABASE=build/ofp/final.odb [REPORT=file] openroad -no_init -exit scripts/inserted_cells.tcl
# Counts the cells that the flow put in after synthesis, by the cause that their names or masters
# give, with the regions and the nets that took most of the repair buffers. It reads the database
# and writes nothing else.
source flow/ofp/setup.tcl
source flow/lib/common.tcl

proc fail {message} {
    puts stderr "inserted_cells: $message"
    exit 1
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    fail "no database, set DATABASE"
}
flow_threads
flow_read_kit
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(DATABASE) holds no block"
}

# causes, first match wins; synthesized cells keep the netlist's names
set causes {
    fill        {master sg13g2_fill*}
    tie         {master sg13g2_tie*}
    antenna     {master sg13g2_antenna*}
    macro       {block}
    clock       {name {^(clk|u_.*_u_macro_clock$)}}
    hold        {name {^(hold|holdfix_)[0-9]+$}}
    timing      {name {^(rebuffer|split|clone|gate_clone|sizeup)[0-9]+$}}
    slew        {name {^(place|wire|fanout|load_slew|max_cap|max_length)[0-9]+$}}
    port        {name {^(input|output)[0-9]+$}}
    scan        {name {^scan_}}
    synthesized {name {^(_[0-9]+_|u_.*)$}}
}
set labels {
    slew        "slew, capacitance, fanout and long-wire repair"
    timing      "setup repair"
    hold        "hold repair"
    clock       "clock tree and SRAM clock buffers"
    tie         "tie cells"
    antenna     "antenna diodes"
    port        "port buffers"
    scan        "scan output buffers"
    synthesized "synthesized cells"
    other       "other"
    macro       "SRAM macros"
    fill        "fill (not counted)"
}

proc cause_of {inst causes} {
    set master [$inst getMaster]
    foreach {cause rule} $causes {
        lassign $rule kind pattern
        switch $kind {
            master {
                if {[string match $pattern [$master getName]]} {
                    return $cause
                }
            }
            block {
                if {[$master isBlock]} {
                    return $cause
                }
            }
            name {
                if {[regexp $pattern [$inst getName]]} {
                    return $cause
                }
            }
        }
    }
    return other
}

# regions of the L-shaped core: the west column of buffers, the south row of channel buffers,
# the band under the notch beside the record buffer, and the rest
proc region_of {inst} {
    lassign [$inst getLocation] x y
    set x [flow_um $x]
    set y [flow_um $y]
    if {$y < 243.0} {
        return "south row"
    }
    if {$x < 835.0} {
        return "west column"
    }
    if {$y > 842.0 && $x > 1480.0} {
        return "notch edge"
    }
    return "core"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# net that a chain of repair buffers starts from
proc root_net {inst causes} {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [cause_of [$driver getInst] $causes] ni {slew timing}} {
            return [$net getName]
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set net [[lindex $inputs 0] getNet]
    }
    return "?"
}

# SRAM that a chain of repair buffers serves, through its loads or its root driver
proc served_macros {inst causes} {
    set macros {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set next [$load getInst]
                if {[$load isOutputSignal] || [dict exists $seen [$next getName]]} {
                    continue
                }
                dict set seen [$next getName] 1
                if {[[$next getMaster] isBlock]} {
                    lappend macros [$next getName]
                } elseif {[cause_of $next $causes] in {slew timing}} {
                    lappend queue $next
                }
            }
        }
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        if {[[[$driver getInst] getMaster] isBlock]} {
            lappend macros [[$driver getInst] getName]
            break
        }
        if {[cause_of [$driver getInst] $causes] ni {slew timing}} {
            break
        }
        set net [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    return [lsort -unique $macros]
}

set counts [dict create]
set regions [dict create]
set served [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
    set cause [cause_of $inst $causes]
    dict incr counts $cause
    if {$cause in {slew timing hold tie antenna clock}} {
        dict incr regions "$cause [region_of $inst]"
    }
    if {$cause eq "slew"} {
        dict incr roots [root_net $inst $causes]
        set macros [served_macros $inst $causes]
        if {![llength $macros]} {
            dict incr served "no SRAM"
        }
        foreach macro $macros {
            dict incr served $macro
        }
    }
}

set lines {}
lappend lines "database $::env(DATABASE)"
set inserted 0
foreach cause {slew timing hold clock tie antenna port scan} {
    if {[dict exists $counts $cause]} {
        incr inserted [dict get $counts $cause]
    }
}
foreach cause {synthesized slew timing hold clock tie antenna port scan other macro fill} {
    set count [expr {[dict exists $counts $cause] ? [dict get $counts $cause] : 0}]
    lappend lines [format "cause %-12s %7d  %s" $cause $count [dict get $labels $cause]]
}
set total [expr {[llength [$block getInsts]] - ([dict exists $counts fill] ? [dict get $counts fill] : 0)}]
lappend lines [format "inserted %d, cells without fill %d" $inserted $total]
foreach key [lsort [dict keys $regions]] {
    lappend lines [format "region %-28s %6d" $key [dict get $regions $key]]
}
foreach {macro count} [lsort -stride 2 -index 1 -integer -decreasing $served] {
    lappend lines [format "sram %-28s %6d" $macro $count]
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $roots]
foreach {net count} [lrange $ranked 0 19] {
    lappend lines [format "root %-40s %5d" $net $count]
}
set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT)]} {
    set channel [open $::env(REPORT) w]
    puts $channel $text
    close $channel
}
