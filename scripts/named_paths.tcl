# usage: DATABASE=build/ofp/final.odb SPEF=build/ofp/handoff/ofp_slow.spef [KIT_DIR=dir] [REPORT=file]
#        openroad -no_init -exit scripts/named_paths.tcl
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "named_paths: FAIL: $message"
    exit 1
}

foreach name {DATABASE SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name is not set or missing"
    }
}
set kit_dir [file join $root build ofp kit]
if {[info exists ::env(KIT_DIR)]} {
    set kit_dir $::env(KIT_DIR)
}
set threads 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# slow corner views
set corner slow_1p08V_125C
set libs [list $kit_dir/sg13g2_stdcell_$corner.lib]
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach master [lsort -unique [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
}]] {
    lappend libs $kit_dir/${master}_$corner.lib
}
foreach lib $libs {
    if {![file exists $lib]} {
        fail "missing $lib"
    }
    read_liberty $lib
}

# The SPEF must be the slow corner's, whose capacitance unit carries the 1.12 scale.
set channel [open $::env(SPEF)]
set unit ""
while {$unit eq "" && [gets $channel line] >= 0} {
    regexp {^\*C_UNIT (\S+) PF} $line -> unit
}
close $channel
source $root/flow/lib/common.tcl
if {$unit eq "" || $unit != [flow_capacitance_scale slow]} {
    fail "$::env(SPEF) has capacitance unit '$unit' PF, not the slow corner's [flow_capacitance_scale slow]"
}

foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE slow] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc $root/constraints/ofp_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# paths as {name, from, to}
# The lag loop compares each chi-square with the best so far and loads it in the same cycle. The
# butterfly is followed from the channel buffers' read registers through lane 0's pipeline registers
# to the write data of the channel buffers (doc/core.rst, Lanes).
set lane u_lane_array.g_lane\[0\].u_lane
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_512x32*" *]
set paths [list \
    lag_loop [get_cells u_lag.best_chi2*] [get_cells {u_lag.best_chi2* u_lag.best_lag* u_lag.best_empty*}] \
    butterfly_read [get_cells u_chan_buf*.rdata*] [get_cells "$lane.mul_* $lane.a_hold_*"] \
    butterfly_multiply [get_cells "$lane.mul_* $lane.op_*"] [get_cells "$lane.m1_* $lane.part_*"] \
    butterfly_sum [get_cells "$lane.m1_* $lane.part_* $lane.a_hold_*"] [get_cells "$lane.p_* $lane.sum_*"] \
    butterfly_round [get_cells $lane.sum_*] [get_cells "$lane.top_* $lane.bot_*"] \
    butterfly_write [get_cells "$lane.top_* $lane.bot_*"] [get_pins -of_objects $srams -filter "name =~ A_DIN*"]]

set summary [list [format "worst setup paths at %s, func, late derate %s, parasitics %s" \
    $corner $::grade(derate_late_slow) $::env(SPEF)]]
lappend summary [format "%-20s %9s %9s  %s" path slack_ns arrival_ns "start -> end"]
set details {}
foreach {name from to} $paths {
    if {![llength $from] || ![llength $to]} {
        fail "$name: no start or end object matched"
    }
    set found [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {![llength $found]} {
        fail "$name: no path"
    }
    set path [lindex $found 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend summary [format "%-20s %9.3f %9.3f  %s -> %s" $name [get_property $path slack] \
        $arrival [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    puts "FIGURE named_path_${name}_slack_ns [format %.3f [get_property $path slack]]"
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay max -fields {fanout cap slew} -digits 3
    lappend details "== $name" [sta::redirect_string_end]
}

set text [join [concat $summary {""} $details] \n]
puts [join $summary \n]
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set channel [open $::env(REPORT) w]
    puts $channel $text
    close $channel
}
