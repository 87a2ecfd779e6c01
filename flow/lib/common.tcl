proc flow_threads {} {
    set threads 4
    if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
        set threads $::env(THREADS)
    }
    set_thread_count $threads
}

proc flow_require {args} {
    foreach path $args {
        if {![file exists $path]} {
            error "missing input $path"
        }
    }
}

proc flow_read_kit {{corners {slow}}} {
    flow_require $::tech_lef $::cell_lef {*}$::macro_lefs
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    set ::flow_corners $corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            flow_require {*}$::liberty($corner)
            foreach lib $::liberty($corner) {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        flow_require {*}$::liberty($corners)
        foreach lib $::liberty($corners) {
            read_liberty $lib
        }
    }
}

proc flow_load {stage {corners {slow}}} {
    flow_threads
    flow_read_kit $corners
    set path [file join $::build_dir $stage.odb]
    flow_require $path
    read_db $path
    flow_layer_settings
}

proc flow_save {stage} {
    set path [file join $::build_dir $stage.odb]
    write_db $path.part
    file rename -force $path.part $path
    puts "saved $path"
}

# Wire capacitance at each corner against the kit's nominal extraction rules. Sign-off reads the
# extraction at the slow corner (RC max) with 12% more capacitance and at the fast corner (RC min)
# with 12% less, the spread of the kit's other extraction rule sets; the flow's estimates and its
# reading of extracted parasitics take the same spread. Without it, the extracted slack of run
# 2026-12-23-reroute read -0.045 ns in the flow and -0.295 ns at sign-off.
array set ::flow_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc flow_capacitance_scale {corner} {
    if {![info exists ::flow_capacitance_scale($corner)]} {
        error "no capacitance scale for corner $corner"
    }
    return $::flow_capacitance_scale($corner)
}

# A script of set_layer_rc and set_wire_rc commands, sourced once for each corner of the session
# with its capacitance scaled to the corner.
proc flow_source_rc {path} {
    flow_require $path
    foreach command {set_layer_rc set_wire_rc} {
        rename ::$command ::flow_nominal_$command
    }
    set corners $::flow_corners
    try {
        foreach corner $corners {
            set ::flow_rc_scale [flow_capacitance_scale $corner]
            set ::flow_rc_corner [expr {[llength $corners] > 1 ? $corner : ""}]
            foreach command {set_layer_rc set_wire_rc} {
                proc ::$command {args} [format {
                    set at [lsearch -exact $args -capacitance]
                    if {$at >= 0} {
                        lset args $at+1 [expr {[lindex $args $at+1] * $::flow_rc_scale}]
                    }
                    if {$::flow_rc_corner ne ""} {
                        lappend args -corner $::flow_rc_corner
                    }
                    ::flow_nominal_%s {*}$args
                } $command]
            }
            uplevel #0 [list source $path]
        }
    } finally {
        foreach command {set_layer_rc set_wire_rc} {
            rename ::$command {}
            rename ::flow_nominal_$command ::$command
        }
    }
}

# An extracted SPEF (nominal rules) read into each corner of the session with the corner's
# capacitance scale, from a copy whose capacitance unit carries it.
proc flow_read_spef {path} {
    flow_require $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "$path has no capacitance unit of 1 PF"
    }
    set corners $::flow_corners
    foreach corner $corners {
        file mkdir [file join $::build_dir parasitics]
        set scaled [file join $::build_dir parasitics [file rootname [file tail $path]].$corner.spef]
        set channel [open $scaled.part w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT [flow_capacitance_scale $corner] PF"] $text]
        close $channel
        file rename -force $scaled.part $scaled
        if {[llength $corners] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
    }
}

# routing layers, tracks and estimated parasitics
proc flow_layer_settings {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    flow_source_rc $::platform_dir/setRC.tcl
}

proc flow_make_tracks {} {
    set tech [ord::get_db_tech]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# the SDC reads these as signoff sets them, so one file serves the flow and sign-off.
proc flow_read_sdc {path mode corner role} {
    flow_require $path
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
        set ::$name $value
        set ::env($name) $value
    }
    read_sdc $path
}

proc flow_report {stage name} {
    file mkdir [file join $::build_dir reports]
    return [file join $::build_dir reports ${stage}_$name.rpt]
}

proc flow_master_area {master} {
    set block [ord::get_db_block]
    return [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
}

proc flow_um {dbu} {
    return [[ord::get_db_block] dbuToMicrons $dbu]
}

proc flow_dbu {um} {
    return [[ord::get_db_block] micronsToDbu $um]
}
