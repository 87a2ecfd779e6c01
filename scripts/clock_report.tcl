# usage: DATABASE=build/ofp/4_cts.odb [SPEF=file] [KIT_DIR=dir] [REPORT=file] openroad -no_init -exit scripts/clock_report.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set insertion_limit 3.0
set skew_limit 0.6

proc fail {message} {
    puts "clock_report: FAIL: $message"
    exit 1
}

proc require {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# database and slow corner views
if {![info exists ::env(DATABASE)]} {
    fail "DATABASE is not set"
}
require $::env(DATABASE)
set threads 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
}
set_thread_count $threads
read_db $::env(DATABASE)
set block [ord::get_db_block]

set kit_dir [file join $root build ofp kit]
if {[info exists ::env(KIT_DIR)]} {
    set kit_dir $::env(KIT_DIR)
}
set corner slow_1p08V_125C
require $kit_dir/sg13g2_stdcell_$corner.lib
read_liberty $kit_dir/sg13g2_stdcell_$corner.lib
set macros [lsort -unique [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
}]]
foreach macro $macros {
    require $kit_dir/${macro}_$corner.lib
    read_liberty $kit_dir/${macro}_$corner.lib
}

# constraints as sign-off reads them
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE slow] {
    set ::$name $value
    set ::env($name) $value
}
read_sdc $root/constraints/ofp_func.sdc
set_propagated_clock [all_clocks]

# parasitics, with the slow corner's capacitance scale as the flow and sign-off apply it
source $root/flow/lib/common.tcl
set ::flow_corners [list slow]
set ::build_dir [file dirname [file normalize $::env(DATABASE)]]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    require $::env(SPEF)
    flow_read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF), capacitance x[flow_capacitance_scale slow]"
} else {
    flow_source_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    flow_source_rc $root/flow/ofp/clock_rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, capacitance x[flow_capacitance_scale slow]"
}

# sinks
set clock [get_clocks clk_core]
if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
    fail "falling-edge sinks on clk_core, which this report does not handle"
}
set sinks [all_registers -rise_clock $clock -clock_pins]
if {[llength $sinks] == 0} {
    fail "no sinks on clk_core"
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no clock arrival at [get_full_name $pin] ($value)"
    }
    return $value
}

# The SDC drives clk_core through sg13g2_buf_4, and STA counts that cell's delay into every arrival.
# Latency is taken from the port net instead, as the earliest arrival at a pin on it.
set port_net [$block findNet clk_core]
if {$port_net eq "NULL"} {
    fail "no net clk_core"
}
set origin ""
foreach iterm [$port_net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set value [arrival $pin]
    if {$origin eq "" || $value < $origin} {
        set origin $value
    }
}
if {$origin eq ""} {
    fail "the clk_core port drives no pin"
}

set rows {}
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    lappend rows [list [get_full_name $pin] $master [expr {[arrival $pin] - $origin}]]
}
set rows [lsort -real -index 2 $rows]

# full list
set report_file [file join $root build checks clock_report.rpt]
if {[info exists ::env(REPORT)]} {
    set report_file $::env(REPORT)
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "clk_core sink latency, slow_1p08V_125C with the slow-corner derate, parasitics $parasitics"
puts $channel [format "%-60s %-34s %10s" pin cell latency_ns]
foreach row $rows {
    puts $channel [format "%-60s %-34s %10.3f" {*}$row]
}
close $channel

# summary by group
set groups [dict create]
foreach row $rows {
    lassign $row pin master latency
    if {[string match RM_IHPSG13_* $master]} {
        set group $pin
    } else {
        set group registers
    }
    dict lappend groups $group $latency
}
set lines {}
dict for {group values} $groups {
    lappend lines [list $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set all [lmap row $rows {lindex $row 2}]
set early [lindex $all 0]
set late [lindex $all end]
puts [format "%-44s %6s %8s %8s" sinks count min_ns max_ns]
foreach line [lsort -index 0 $lines] {
    puts [format "%-44s %6d %8.3f %8.3f" {*}$line]
}
puts [format "%-44s %6d %8.3f %8.3f" "all clk_core sinks" [llength $all] $early $late]
puts [format "port net arrival %.3f ns subtracted, parasitics %s" $origin $parasitics]
puts "full list in $report_file"

set insertion $late
set skew [expr {$late - $early}]
puts [format "FIGURE clock_insertion_ns %.3f" $insertion]
puts [format "FIGURE clock_skew_ns %.3f" $skew]

set failures {}
if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.3f ns is over %.1f ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
}
if {[llength $failures]} {
    fail [join $failures ", "]
}
puts "clock_report: PASS"
