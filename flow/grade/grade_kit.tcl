#!/usr/bin/env tclsh

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh flow/grade/grade_kit.tcl OUT_DIR ?GRADE_FILE?"
    exit 2
}
set out_dir [lindex $argv 0]
set grade_file [file join [file dirname [file normalize [info script]]] grade.tcl]
if {[llength $argv] == 2} {
    set grade_file [lindex $argv 1]
}
source $grade_file

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set libraries {}
# The standard cells come from the OpenROAD platform (Liberty revision 0.1.3), which sign-off times
# with. The kit's revision 0.1.4 reads about 0.2 ns slower on a 30-level path, so repairs on it aim
# at a figure that sign-off does not see.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    lappend libraries $platform_lib/sg13g2_stdcell_$corner.lib
}
foreach size {512x64 512x32 64x64} {
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
        lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$corner.lib
    }
}

proc strip_text {line in_comment_name} {
    upvar $in_comment_name in_comment
    set text ""
    while {$line ne ""} {
        if {$in_comment} {
            set end [string first "*/" $line]
            if {$end < 0} { return $text }
            set line [string range $line [expr {$end + 2}] end]
            set in_comment 0
        } else {
            set start [string first "/*" $line]
            if {$start < 0} { append text $line; break }
            append text [string range $line 0 [expr {$start - 1}]]
            set line [string range $line [expr {$start + 2}] end]
            set in_comment 1
        }
    }
    regsub -all {"[^"]*"} $text {""} text
    return $text
}

# Every pin and bus group is found by its opening line, and its clock attribute is noted, because the
# attribute can follow the group's own max_transition.
proc scan_liberty {lines} {
    set groups {}
    set stack {}
    set in_comment 0
    set default ""
    set time_unit ""
    set index 0
    foreach line $lines {
        set text [strip_text $line in_comment]
        if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $text -> kind]} {
            lappend stack [list $index $kind]
            dict set groups $index [dict create kind $kind clock 0 limit 0]
        } elseif {[string first "\{" $text] >= 0} {
            error "line [expr {$index + 1}]: unexpected group opening"
        }
        set top [lindex $stack end 0]
        if {[regexp {^\s*clock\s*:\s*"?true"?\s*;?} $line]} {
            dict set groups $top clock 1
        }
        if {[regexp {^\s*max_transition\s*:} $line]} {
            dict set groups $top limit 1
        }
        regexp {^\s*default_max_transition\s*:\s*"?([-0-9.eE+]+)} $line -> default
        regexp {^\s*time_unit\s*:\s*"([^"]+)"} $line -> time_unit
        set closing [regexp -all {\}} $text]
        if {$closing > [llength $stack]} {
            error "line [expr {$index + 1}]: unbalanced braces"
        }
        set stack [lrange $stack 0 end-$closing]
        incr index
    }
    if {[llength $stack] || $in_comment} {
        error "unterminated group or comment"
    }
    return [dict create groups $groups default $default time_unit $time_unit]
}

proc grade_liberty {lines info data_limit clock_limit} {
    set groups [dict get $info groups]
    set stack {}
    set in_comment 0
    set graded {}
    set tightened 0
    set added 0
    set kept 0
    set index 0
    foreach line $lines {
        set text [strip_text $line in_comment]
        if {[dict exists $groups $index]} {
            lappend stack $index
        }
        set pin ""
        foreach group [lreverse $stack] {
            if {[dict get $groups $group kind] in {pin bus}} { set pin $group; break }
        }
        set limit $data_limit
        if {$pin ne "" && [dict get $groups $pin clock]} {
            set limit $clock_limit
        }

        if {[regexp {^(\s*)(default_)?max_transition\s*:\s*"?([-0-9.eE+]+)"?\s*;?\s*$} $line -> indent prefix value]} {
            if {$value > $limit} {
                set line "${indent}${prefix}max_transition : $limit ;"
                incr tightened
            } else {
                incr kept
            }
        } elseif {[regexp {max_transition} $line]} {
            error "line [expr {$index + 1}]: unparsed max_transition: $line"
        }
        lappend graded $line

        if {$pin ne "" && $pin == [lindex $stack end] && [regexp {^(\s*)clock\s*:\s*"?true} $line -> indent]
                && ![dict get $groups $pin limit]} {
            lappend graded "${indent}max_transition : $clock_limit ;"
            incr added
        }
        set closing [regexp -all {\}} $text]
        set stack [lrange $stack 0 end-$closing]
        incr index
    }
    return [list $graded $tightened $kept $added]
}

proc number {name} {
    if {![info exists ::grade($name)] || ![string is double -strict $::grade($name)]} {
        error "grade value $name is missing or not a number"
    }
    return $::grade($name)
}

# grade values against the sign-off floor
set refusals {}
if {[number derate_late_slow] < 1.134} {
    lappend refusals "derate_late_slow $::grade(derate_late_slow) is below 1.134 (5% OCV with 8% aging)"
}
if {[number derate_late] < 1.05} {
    lappend refusals "derate_late $::grade(derate_late) is below the 5% OCV late derate 1.05"
}
if {[number derate_early] > 0.95 || $::grade(derate_early) <= 0} {
    lappend refusals "derate_early $::grade(derate_early) is not within (0, 0.95], the 5% OCV early derate"
}
foreach name {max_transition_data max_transition_clock} {
    if {[number $name] <= 0} {
        lappend refusals "$name $::grade($name) is not positive"
    }
}
foreach name {clock_width_factor clock_spacing_factor} {
    if {[number $name] < 1} {
        lappend refusals "$name $::grade($name) would go below the kit's minimum width or spacing"
    }
}

# clock rule against the technology LEF
set file [open $tech_lef]
set routing {}
set layer ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set type ""
        set width ""
        set spacing ""
    } elseif {$layer ne ""} {
        regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
        regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width
        regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> spacing
        regexp {^\s*WIDTH\s+0\.0+\s+([0-9.]+)} $line -> spacing
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            if {$type eq "ROUTING" && $width ne "" && $spacing ne ""} {
                dict set routing $layer [list $width $spacing]
            }
            set layer ""
        }
    }
}
close $file
if {![llength $::grade(clock_layers)]} {
    lappend refusals "clock_layers is empty"
}
foreach layer $::grade(clock_layers) {
    if {![dict exists $routing $layer]} {
        lappend refusals "clock layer $layer is not a routing layer of [file tail $tech_lef]"
    }
}

# transition limits against each library
set contents {}
foreach library $libraries {
    set file [open $library]
    set lines [split [read $file] "\n"]
    close $file
    if {[catch {scan_liberty $lines} info]} {
        puts stderr "grade_kit: [file tail $library]: $info"
        exit 1
    }
    if {[dict get $info time_unit] ne "1ns" || [dict get $info default] eq ""} {
        puts stderr "grade_kit: [file tail $library]: time unit not 1ns or no default_max_transition"
        exit 1
    }
    foreach name {max_transition_data max_transition_clock} {
        if {$::grade($name) > [dict get $info default]} {
            lappend refusals "$name $::grade($name) ns would loosen the default_max_transition [dict get $info default] ns of [file tail $library]"
        }
    }
    dict set contents $library [list $lines $info]
}

if {[llength $refusals]} {
    foreach refusal $refusals {
        puts stderr "grade_kit: refused: $refusal"
    }
    puts stderr "grade_kit: [file tail $grade_file] loosens the kit or the grade, nothing written"
    exit 1
}

# graded copies
file mkdir $out_dir
dict for {library content} $contents {
    lassign $content lines info
    if {[catch {grade_liberty $lines $info $::grade(max_transition_data) $::grade(max_transition_clock)} result]} {
        puts stderr "grade_kit: [file tail $library]: $result"
        exit 1
    }
    lassign $result graded tightened kept added
    set target [file join $out_dir [file tail $library]]
    set file [open $target w]
    puts -nonewline $file [join $graded "\n"]
    close $file
    puts [format "grade_kit: %-52s %4d limits tightened, %3d kept, %3d clock pin limits added" \
        [file tail $library] $tightened $kept $added]
}

foreach layer $::grade(clock_layers) {
    lassign [dict get $routing $layer] width spacing
    puts [format "grade_kit: clock rule %s width %.2f spacing %.2f um" $layer \
        [expr {$width * $::grade(clock_width_factor)}] [expr {$spacing * $::grade(clock_spacing_factor)}]]
}
puts "grade_kit: late derate $::grade(derate_late_slow) at slow, $::grade(derate_late) elsewhere, early $::grade(derate_early)"
