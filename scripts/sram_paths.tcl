# SRAM read-path and input timing of a routed database at one corner, as a table a macro.
# usage: DATABASE=build/ofp/final.odb SPEF=build/ofp/final.spef CORNER=slow|fast [KIT_DIR=dir]
#        [REPORT=file] openroad -no_init -exit scripts/sram_paths.tcl
# The SPEF is the flow's nominal extraction; the corner's capacitance scale is applied as the flow
# and sign-off apply it. This is a report: it exits 1 only when it cannot run (a missing input, an
# SRAM without a path), never on a slack.
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "sram_paths: FAIL: $message"
    exit 1
}

foreach name {DATABASE SPEF CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set role $::env(CORNER)
if {![dict exists $corners $role]} {
    fail "CORNER must be slow or fast"
}
set corner [dict get $corners $role]
set kit_dir [file join $root build ofp kit]
if {[info exists ::env(KIT_DIR)]} {
    set kit_dir $::env(KIT_DIR)
}
foreach path [list $::env(DATABASE) $::env(SPEF) $kit_dir/sg13g2_stdcell_$corner.lib] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}
set threads 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
}
set_thread_count $threads

read_liberty $kit_dir/sg13g2_stdcell_$corner.lib
read_db $::env(DATABASE)
set block [ord::get_db_block]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]]
if {![llength $macros]} {
    fail "no SRAM in $::env(DATABASE)"
}
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
    set lib $kit_dir/${master}_[dict get $macro_corners $role].lib
    if {![file exists $lib]} {
        fail "missing $lib"
    }
    read_liberty $lib
}

foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
read_sdc $root/constraints/ofp_func.sdc
set_propagated_clock [all_clocks]
source $root/flow/lib/common.tcl
set ::flow_corners [list $role]
set ::build_dir [file dirname [file normalize $::env(DATABASE)]]
flow_read_spef $::env(SPEF)

# worst path of a kind: slack and the far pin
proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set best ""
    foreach end $ends {
        if {$best eq "" || [get_property $end slack] < [get_property $best slack]} {
            set best $end
        }
    }
    return [list [get_property $best slack] [get_full_name [get_property $best startpoint]] \
        [get_full_name [get_property $best endpoint]]]
}

set lines [list [format "SRAM paths at %s, func, parasitics %s x%s" $corner $::env(SPEF) [flow_capacitance_scale $role]]]
lappend lines [format "%-22s %-11s %9s  %s" sram kind slack_ns "path"]
foreach inst $macros {
    set name [$inst getName]
    set inputs [lmap pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "A_CLK"} continue
        set pin
    }]
    set clock [get_pins $name/A_CLK]
    set rows [list \
        read_setup [worst -from $clock -path_delay max] \
        read_hold [worst -from $clock -path_delay min] \
        input_setup [worst -to $inputs -path_delay max] \
        input_hold [worst -to $inputs -path_delay min]]
    foreach {kind found} $rows {
        if {![llength $found]} {
            fail "$name: no $kind path"
        }
        lassign $found slack from to
        set shown [string map {\\ ""} $name]
        lappend lines [format "%-22s %-11s %9.3f  %s -> %s" $shown $kind $slack $from $to]
        puts "FIGURE sram_${kind}_${role}_ns $shown [format %.3f $slack]"
    }
}
set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set channel [open $::env(REPORT) w]
    puts $channel $text
    close $channel
}
