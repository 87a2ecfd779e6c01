source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl

set views {gds lef liberty spef netlist sdc pins}
if {![info exists ::env(HANDOFF_VIEW)] || $::env(HANDOFF_VIEW) ni $views} {
    error "HANDOFF_VIEW must be one of: $views"
}
set view $::env(HANDOFF_VIEW)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# HANDOFF_CHECK_ONLY=1 checks the views already in the hand-off folder without writing them again.
set write_views 1
if {[info exists ::env(HANDOFF_CHECK_ONLY)] && $::env(HANDOFF_CHECK_ONLY) eq "1"} {
    set write_views 0
}

proc require_view {args} {
    foreach path $args {
        if {![file exists $path] || [file size $path] == 0} {
            error "view $path is missing or empty"
        }
        puts "view $path, [file size $path] bytes"
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc intersects {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}

# rectangles cover the box when every vertical slab between their edges is covered from bottom to top
proc covers {rects box} {
    lassign $box bx0 by0 bx1 by1
    set inside {}
    set edges [list $bx0 $bx1]
    foreach rect $rects {
        if {[intersects $rect $box]} {
            lappend inside $rect
            lappend edges [expr {max([lindex $rect 0], $bx0)}] [expr {min([lindex $rect 2], $bx1)}]
        }
    }
    set edges [lsort -integer -unique $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set middle [expr {($left + $right) / 2.0}]
        set spans {}
        foreach rect $inside {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $middle && $middle <= $x1} {
                lappend spans [list $y0 $y1]
            }
        }
        set reach $by0
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $reach} {
                break
            }
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $by1} {
            return 0
        }
    }
    return 1
}

# die outline
# The die must be an L with its notch in the northeast corner. The notch and the two arms are
# derived from the polygon, in database units.
proc outline_boxes {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
    set points [[$block getDieAreaPolygon] getPoints]
    set vertices {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend vertices [list [$point getX] [$point getY]]
    }
    set vertices [lsort -unique $vertices]
    set inner {}
    foreach vertex $vertices {
        lassign $vertex x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend inner $vertex
        }
    }
    if {[llength $vertices] != 6 || [llength $inner] != 1} {
        error "die outline is not an L: $vertices"
    }
    lassign [lindex $inner 0] notch_x notch_y
    if {[list $x1 $notch_y] ni $vertices || [list $notch_x $y1] ni $vertices} {
        error "die outline has no northeast notch: $vertices"
    }
    return [dict create die [list $x0 $y0 $x1 $y1] notch [list $notch_x $notch_y $x1 $y1] \
        south_arm [list $x0 $y0 $x1 $notch_y] west_arm [list $x0 $notch_y $notch_x $y1] \
        corner [list $notch_x $notch_y]]
}

switch $view {
    gds {
        set source_gds $build_dir/final.gds
        set gds_file $handoff_dir/ofp.gds
        flow_require $source_gds
        if {$write_views} {
            file copy -force $source_gds $gds_file.part
            file rename -force $gds_file.part $gds_file
        }
        require_view $gds_file
        if {[file size $gds_file] != [file size $source_gds]} {
            error "$gds_file differs in size from $source_gds"
        }

        # stream header and the top structure's name record (ofp padded to four bytes)
        set file [open $gds_file rb]
        set header [read $file 4]
        set found 0
        set tail ""
        seek $file 0
        while {!$found && ![eof $file]} {
            set chunk $tail[read $file 16777216]
            set found [expr {[string first "\x00\x08\x06\x06ofp\x00" $chunk] >= 0}]
            set tail [string range $chunk end-7 end]
        }
        close $file
        if {$header ne "\x00\x06\x00\x02"} {
            error "$gds_file does not begin with a GDSII header record"
        }
        if {!$found} {
            error "$gds_file holds no structure named ofp"
        }
        puts "gds check passed"
    }

    lef {
        flow_load final slow
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]
        set outline [outline_boxes]
        set lef_file $handoff_dir/ofp.lef

        # abstract
        # The L is obstructed on every routing layer up to TopMetal1, which hides the block's own
        # wiring from the chip router and leaves only the pins. TopMetal2 stays open over the L because
        # the chip routes its supply straps there. The notch belongs to the chip's front-end block, so
        # the floorplan's keep-out obstructions there are taken out of this session before the abstract
        # is written. The OVERLAP layer gives the placer the L itself.
        set open_layers {TopMetal2}
        if {$write_views} {
            lassign [dict get $outline notch] notch_x0 notch_y0 notch_x1 notch_y1
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box xMin] >= $notch_x0 && [$box yMin] >= $notch_y0 && [$box xMax] <= $notch_x1
                    && [$box yMax] <= $notch_y1 && ![$obstruction isSystemReserved]} {
                    odb::dbObstruction_destroy $obstruction
                }
            }
            foreach layer [$tech getLayers] {
                if {[$layer getType] eq "ROUTING" && [$layer getName] ni $open_layers} {
                    foreach arm {south_arm west_arm} {
                        odb::dbObstruction_create $block $layer {*}[dict get $outline $arm]
                    }
                }
            }
            set overlap [$tech findLayer OVERLAP]
            if {$overlap eq "NULL"} {
                error "the technology has no OVERLAP layer"
            }
            foreach arm {south_arm west_arm} {
                odb::dbObstruction_create $block $overlap {*}[dict get $outline $arm]
            }
            write_abstract_lef $lef_file.part

            # The writer obstructs the die's whole bounding box on each layer, and the reader makes
            # obstructions of the notch that cannot be deleted. Both kinds of rectangle are replaced
            # by the two arms of the L in the written abstract.
            set notch_um [lmap value [dict get $outline notch] {flow_um $value}]
            set die_um [lmap value [dict get $outline die] {flow_um $value}]
            set arm_rects [lmap arm {south_arm west_arm} {
                format "     RECT  %s ;" [join [lmap value [dict get $outline $arm] {flow_um $value}]]
            }]
            set kept {}
            set replaced 0
            foreach line [split [read_text $lef_file.part] \n] {
                if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
                    lassign $notch_um nx0 ny0 nx1 ny1
                    if {$x0 >= $nx0 - 1e-3 && $y0 >= $ny0 - 1e-3 && $x1 <= $nx1 + 1e-3 && $y1 <= $ny1 + 1e-3} {
                        incr replaced
                        continue
                    }
                    set whole 1
                    foreach value [list $x0 $y0 $x1 $y1] limit $die_um {
                        if {abs($value - $limit) > 1e-3} {
                            set whole 0
                        }
                    }
                    if {$whole} {
                        lappend kept {*}$arm_rects
                        incr replaced
                        continue
                    }
                }
                lappend kept $line
            }
            set channel [open $lef_file.part w]
            puts -nonewline $channel [join $kept \n]
            close $channel
            puts "$replaced die or notch rectangles replaced by the L in the abstract"
            file rename -force $lef_file.part $lef_file
        }
        require_view $lef_file

        # parse
        # Every line must be understood, so a construct that the checks do not know fails here.
        set lef_scale 0
        set macros {}
        set size {}
        set pin_uses {}
        set pin_shapes {}
        set obstructions {}
        set section top
        set layer ""
        foreach line [split [read_text $lef_file] \n] {
            set words [regexp -all -inline {\S+} $line]
            set keyword [lindex $words 0]
            if {$keyword eq ""} {
                continue
            }
            switch -- $keyword {
                VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - FOREIGN - CLASS - ORIGIN - SYMMETRY - SITE {}
                DATABASE {
                    set lef_scale [lindex $words 2]
                }
                MACRO {
                    lappend macros [lindex $words 1]
                }
                SIZE {
                    set size [list [expr {round([lindex $words 1] * $lef_scale)}] [expr {round([lindex $words 3] * $lef_scale)}]]
                }
                PIN {
                    set section pin
                    set pin [lindex $words 1]
                    dict set pin_uses $pin ""
                    dict set pin_shapes $pin {}
                }
                DIRECTION - SHAPE {}
                USE {
                    dict set pin_uses $pin [lindex $words 1]
                }
                PORT {}
                OBS {
                    set section obs
                }
                LAYER {
                    set layer [lindex $words 1]
                }
                RECT {
                    set rect {}
                    foreach value [lrange $words 1 4] {
                        lappend rect [expr {round($value * $lef_scale)}]
                    }
                    if {$section eq "pin"} {
                        dict lappend pin_shapes $pin [list $layer $rect]
                    } elseif {$section eq "obs"} {
                        dict lappend obstructions $layer $rect
                    } else {
                        error "$lef_file: rectangle outside a pin or OBS: $line"
                    }
                }
                END {
                    if {[lindex $words 1] ne "" && [lindex $words 1] eq [lindex $macros end]} {
                        set section top
                    }
                }
                default {
                    error "$lef_file: line not understood: $line"
                }
            }
        }

        # outline and size
        set errors {}
        lassign [dict get $outline die] die_x0 die_y0 die_x1 die_y1
        if {$die_x0 != 0 || $die_y0 != 0} {
            lappend errors "die does not start at the origin, so LEF and database coordinates differ"
        }
        if {$macros ne [list [$block getName]]} {
            lappend errors "macros $macros, expected [$block getName] alone"
        }
        if {$size ne [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]} {
            lappend errors "SIZE $size differs from the die"
        }

        # pins against the database
        set supply_layers {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![dict exists $pin_uses $name]} {
                lappend errors "port $name has no PIN"
                continue
            }
            set expected {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend expected [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
            if {[lsort $expected] ne [lsort [dict get $pin_shapes $name]]} {
                lappend errors "PIN $name shapes differ from the database"
            }
            set type [$bterm getSigType]
            set use [dict get $pin_uses $name]
            if {$type in {POWER GROUND} && $use ne $type} {
                lappend errors "PIN $name has USE $use, expected $type"
            }
            if {$type in {POWER GROUND}} {
                foreach shape [dict get $pin_shapes $name] {
                    dict set supply_layers [lindex $shape 0] 1
                }
            }
            dict unset pin_uses $name
        }
        if {[dict size $pin_uses]} {
            lappend errors "PINs without a port: [dict keys $pin_uses]"
        }
        if {[dict keys $supply_layers] ne {TopMetal1}} {
            lappend errors "supply pins on [dict keys $supply_layers], expected TopMetal1 alone"
        }

        # obstructions
        set notch [dict get $outline notch]
        set arms [list [dict get $outline south_arm] [dict get $outline west_arm]]
        set macro_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set name [$layer getName]
            set rects {}
            if {[dict exists $obstructions $name]} {
                set rects [dict get $obstructions $name]
            }
            foreach rect $rects {
                if {[intersects $rect $notch]} {
                    lappend errors "$name obstructed in the notch at $rect"
                    break
                }
            }
            foreach arm $arms {
                set open [expr {$name in $open_layers}]
                if {!$open && ![covers $rects $arm]} {
                    lappend errors "L not obstructed on $name"
                }
                foreach rect $rects {
                    if {$open && [intersects $rect $arm]} {
                        lappend errors "$name obstructed over the L at $rect"
                        break
                    }
                }
            }
            if {$name ni $open_layers} {
                foreach box $macro_boxes {
                    if {![covers $rects $box]} {
                        lappend errors "macro at $box not obstructed on $name"
                    }
                }
            }
        }
        set overlap {}
        if {[dict exists $obstructions OVERLAP]} {
            set overlap [dict get $obstructions OVERLAP]
        }
        foreach arm $arms {
            if {![covers $overlap $arm]} {
                lappend errors "OVERLAP does not cover the L"
            }
        }
        foreach rect $overlap {
            if {[intersects $rect $notch]} {
                lappend errors "OVERLAP reaches into the notch"
            }
        }

        if {[llength $errors]} {
            error "$lef_file failed [llength $errors] checks:\n[join [lsort -unique $errors] \n]"
        }
        puts "lef check passed: [llength [$block getBTerms]] pins, notch [join [lmap value $notch {flow_um $value}]] open"
    }

    liberty {
        if {![info exists ::env(HANDOFF_CORNER)] || ![info exists liberty($::env(HANDOFF_CORNER))]} {
            error "HANDOFF_CORNER must be one of: [array names liberty]"
        }
        set role $::env(HANDOFF_CORNER)
        set corner_name [dict get $corner_names $role]
        set lib_file $handoff_dir/ofp_$role.lib
        set spef_file $handoff_dir/ofp.spef

        # One corner per session, because with several corners loaded the model of each is written
        # with the delays of the first.
        flow_load final $role
        set block [ord::get_db_block]
        if {$write_views} {
            flow_require $spef_file
            flow_read_spef $spef_file

            # drivers without parasitics are allowed only where their net has no load (CTS dummy loads,
            # unused inputs)
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set annotation [sta::redirect_string_end]
            set unannotated {}
            foreach line [lrange [split $annotation \n] 1 end] {
                set name [string trim $line]
                if {[string match "Found *" $name]} {
                    break
                }
                set term [$block findITerm $name]
                if {$term eq "NULL"} {
                    set term [$block findBTerm $name]
                }
                set net [$term getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend unannotated $name
                }
            }
            if {![regexp {Found 0 partially unannotated drivers} $annotation] || [llength $unannotated]} {
                error "$spef_file misses the parasitics of nets with loads: [lrange $unannotated 0 9]"
            }
            set ::clock_tree_built 1
            flow_read_sdc $sdc_func func $corner_name $role
            set_propagated_clock [all_clocks]

            # The SDC drives every input with sg13g2_buf_4, and write_timing_model would count that
            # cell into every arc of the model. The drive cells are cleared with the underlying STA
            # command, since set_driving_cell cannot remove one and set_input_transition keeps it.
            foreach port [all_inputs] {
                sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
            }
            write_timing_model -library_name ofp_$corner_name -cell_name [$block getName] $lib_file.part

            # supply pins
            # The model lists VDD and VSS as signal inputs. They become pg_pin groups at the corner's
            # voltage, so a chip flow does not look for their drivers.
            set text [read_text $lib_file.part]
            regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
            set voltage_maps ""
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                switch [$bterm getSigType] {
                    POWER { set pg_type primary_power; set level $voltage }
                    GROUND { set pg_type primary_ground; set level 0.0 }
                    default { continue }
                }
                set start [string first "pin(\"$name\")" $text]
                set end [string first "\}" $text $start]
                if {$start < 0 || $end < 0} {
                    error "the model has no pin $name to turn into a pg_pin"
                }
                set text [string replace $text $start $end "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"]
                append voltage_maps "  voltage_map($name, $level);\n"
            }
            regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
            set file [open $lib_file.part w]
            puts -nonewline $file $text
            close $file
            file rename -force $lib_file.part $lib_file
        }
        require_view $lib_file

        # pins, clocks and arcs
        # Ports without an arc are allowed where they are constant in the func mode (the test
        # controls and tied-off event bits) or connect to nothing.
        if {!$write_views} {
            set ::clock_tree_built 1
            flow_read_sdc $sdc_func func $corner_name $role
        }
        set exempt {}
        foreach port [concat [all_inputs] [all_outputs]] {
            set name [get_name $port]
            set net [[$block findBTerm $name] getNet]
            if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}
                || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend exempt $name
            }
        }
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_name $source]
            }
        }
        set text [read_text $lib_file]
        set errors {}
        if {![regexp "library \\(ofp_$corner_name\\)" $text]} {
            lappend errors "library is not named ofp_$corner_name"
        }
        if {![regexp "cell \\(\"?[$block getName]\"?\\)" $text]} {
            lappend errors "no cell [$block getName]"
        }
        set arcs {}
        set pin ""
        foreach line [split $text \n] {
            if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
                dict set arcs $pin {}
            } elseif {[regexp {^\s*bus\(} $line]} {
                set pin ""
            } elseif {$pin ne "" && [regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
                dict lappend arcs $pin $type
            } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
                dict set directions $pin $direction
            }
        }
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set pg_type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
                if {[string first "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;" $text] < 0} {
                    lappend errors "supply $name is no pg_pin of type $pg_type"
                }
                continue
            }
            if {![dict exists $arcs $name]} {
                lappend errors "no pin $name"
                continue
            }
            set types [dict get $arcs $name]
            if {$name in $clock_ports} {
                if {"max_clock_tree_path" ni $types} {
                    lappend errors "clock $name has no clock tree path"
                }
            } elseif {$name ni $exempt && ![llength $types]} {
                lappend errors "[dict get $directions $name] $name has no arc"
            }
        }

        # read back in a session of its own, since this one already holds a library of that name
        set cell ofp_$corner_name/[$block getName]
        set probe "read_liberty $lib_file\nputs \"cells \[llength \[get_lib_cells $cell\]\]\"\n"
        catch {exec openroad -no_init -threads 1 << $probe 2>@1} reading
        if {![regexp {\ncells 1$} [string trimright $reading]] || [regexp {ERROR|WARNING} $reading]} {
            lappend errors "reading it back did not give exactly $cell without warnings:\n$reading"
        }
        if {[llength $errors]} {
            error "$lib_file failed [llength $errors] checks:\n[join $errors \n]"
        }
        puts "liberty check passed: [dict size $arcs] pins, without arcs [join $exempt]"
    }

    spef {
        set spef_file $handoff_dir/ofp.spef
        flow_load final slow
        set block [ord::get_db_block]

        # OpenRCX extracts nothing from an unrouted database and then declines to write, without an error.
        set signal_nets 0
        set routed_nets 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            incr signal_nets
            if {[$net getWire] ne "NULL"} {
                incr routed_nets
            }
        }
        if {$routed_nets < $signal_nets} {
            error "[expr {$signal_nets - $routed_nets}] of $signal_nets signal nets are not routed, so there is nothing to extract"
        }

        # The rules file holds one process model, so one SPEF serves every corner; each corner's
        # capacitance spread is applied where it is read (flow_read_spef).
        if {$write_views} {
            extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
            write_spef $spef_file.part
            file rename -force $spef_file.part $spef_file
        }
        require_view $spef_file
        set file [open $spef_file]
        set design ""
        set nets 0
        while {[gets $file line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                incr nets
            } elseif {[regexp {^\*DESIGN "(.*)"} $line -> name]} {
                set design $name
            }
        }
        close $file
        if {$design ne [$block getName]} {
            error "$spef_file is for design '$design'"
        }
        if {$nets < $routed_nets} {
            error "$spef_file has $nets nets, the database $routed_nets routed signal nets"
        }
        puts "spef check passed: $nets nets"
    }

    netlist {
        set netlist_file $handoff_dir/ofp.v
        set power_netlist_file $handoff_dir/ofp_pg.v
        flow_load final slow
        set block [ord::get_db_block]

        # Filler cells are left out of the logical netlist and kept in the one with supplies, which
        # is the layout's own.
        set fillers {}
        set masters {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                dict set masters [$master getName] 1
                if {[$master getType] eq "CORE_SPACER"} {
                    lappend fillers [$master getName]
                }
            }
        }
        if {$write_views} {
            write_verilog -remove_cells $fillers $netlist_file.part
            write_verilog -include_pwr_gnd $power_netlist_file.part
            file rename -force $netlist_file.part $netlist_file
            file rename -force $power_netlist_file.part $power_netlist_file
        }
        require_view $netlist_file $power_netlist_file

        set all_insts [llength [$block getInsts]]
        set filler_insts 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $fillers} {
                incr filler_insts
            }
        }
        set errors {}
        foreach path [list $netlist_file $power_netlist_file] expected [list [expr {$all_insts - $filler_insts}] $all_insts] {
            set file [open $path]
            set insts 0
            set ports {}
            set module ""
            while {[gets $file line] >= 0} {
                if {[regexp {^module (\S+) \(} $line -> name]} {
                    set module $name
                } elseif {[regexp {^ (input|output|inout) (?:\[[0-9:]+\] )?(\S+);} $line -> direction name]} {
                    lappend ports $name
                } elseif {[regexp {^ (\S+) \S+\s+\(} $line -> master] && [dict exists $masters $master]} {
                    incr insts
                }
            }
            close $file
            if {$module ne [$block getName]} {
                lappend errors "$path: module '$module'"
            }
            if {$insts != $expected} {
                lappend errors "$path: $insts instances, expected $expected"
            }
            set supplies [expr {"VDD" in $ports && "VSS" in $ports}]
            if {$supplies != ($path eq $power_netlist_file)} {
                lappend errors "$path: supply ports [expr {$supplies ? "present" : "missing"}]"
            }
        }
        if {[llength $errors]} {
            error "netlist checks failed:\n[join $errors \n]"
        }
        puts "netlist check passed: $all_insts instances, $filler_insts fillers left out of $netlist_file"
    }

    sdc {
        set modes [dict create func $sdc_func shift $flow_root/constraints/ofp_shift.sdc]
        if {![info exists ::env(HANDOFF_MODE)] || ![dict exists $modes $::env(HANDOFF_MODE)]} {
            error "HANDOFF_MODE must be one of: [dict keys $modes]"
        }
        set mode $::env(HANDOFF_MODE)
        set sdc_file $handoff_dir/ofp_$mode.sdc
        set sources_dir $handoff_dir/sources

        # Read after the tree, so the port budgets name their reference registers, at the slow corner.
        flow_load final slow
        set ::clock_tree_built 1
        flow_read_sdc [dict get $modes $mode] $mode $signoff_corner(slow) slow
        if {$write_views} {
            write_sdc -no_timestamp $sdc_file.part
            file rename -force $sdc_file.part $sdc_file

            # committed sources, in their own folder layout because they find each other by relative path
            # Each file is renamed into place, so the sessions of both modes can run at once.
            foreach folder {constraints flow/grade} {
                file mkdir $sources_dir/$folder
                foreach path [glob -directory $flow_root/$folder *] {
                    set target $sources_dir/$folder/[file tail $path]
                    file copy -force $path $target.$mode
                    file rename -force $target.$mode $target
                }
            }
        }
        require_view $sdc_file $sources_dir/constraints/ofp_$mode.sdc

        set counts [dict create create_clock 0 set_input_delay 0 set_output_delay 0 source 0]
        foreach line [split [read_text $sdc_file] \n] {
            set command [lindex [regexp -inline {^\w+} $line] 0]
            if {[dict exists $counts $command]} {
                dict incr counts $command
            }
        }
        set errors {}
        if {[dict get $counts create_clock] != [llength [all_clocks]]} {
            lappend errors "[dict get $counts create_clock] clocks, the session has [llength [all_clocks]]"
        }
        foreach command {set_input_delay set_output_delay} {
            if {[dict get $counts $command] == 0} {
                lappend errors "no $command"
            }
        }
        if {[dict get $counts source]} {
            lappend errors "sources other files"
        }
        foreach folder {constraints flow/grade} {
            foreach path [glob -directory $flow_root/$folder *] {
                set target $sources_dir/$folder/[file tail $path]
                if {![file exists $target] || [read_text $path] ne [read_text $target]} {
                    lappend errors "copy of $path is missing or differs"
                }
            }
        }
        if {[llength $errors]} {
            error "$sdc_file failed checks:\n[join $errors \n]"
        }
        puts "sdc check passed: $counts"
    }

    pins {
        set pins_file $handoff_dir/ofp_pins.txt
        flow_load final slow
        set block [ord::get_db_block]
        set outline [outline_boxes]
        lassign [dict get $outline die] die_x0 die_y0 die_x1 die_y1
        lassign [dict get $outline corner] notch_x notch_y

        # edges of the L as {name fixed coordinate, low end, high end}, each read west to east or
        # south to north, which for the notch edges is away from the inner corner
        set edges [list \
            west [list x $die_x0 $die_y0 $die_y1] \
            north [list y $die_y1 $die_x0 $notch_x] \
            notch_west [list x $notch_x $notch_y $die_y1] \
            notch_south [list y $notch_y $notch_x $die_x1] \
            east [list x $die_x1 $die_y0 $notch_y] \
            south [list y $die_y0 $die_x0 $die_x1]]

        set rows {}
        set errors {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {[$bterm getSigType] in {POWER GROUND}} {
                        lappend rows [list supply $x $name $layer $x $y]
                        continue
                    }
                    set touched {}
                    dict for {edge line} $edges {
                        lassign $line axis fixed low high
                        if {$axis eq "x"} {
                            set on [expr {([$box xMin] == $fixed || [$box xMax] == $fixed) && $y > $low && $y < $high}]
                            set along $y
                        } else {
                            set on [expr {([$box yMin] == $fixed || [$box yMax] == $fixed) && $x > $low && $x < $high}]
                            set along $x
                        }
                        if {$on} {
                            lappend touched [list $edge $along $name $layer $x $y]
                        }
                    }
                    if {[llength $touched] != 1} {
                        lappend errors "$name at [flow_um $x] [flow_um $y] lies on [llength $touched] edges"
                    } else {
                        lappend rows [lindex $touched 0]
                    }
                }
            }
        }

        # buses run from bit 0 upward in the direction of the edge
        set last {}
        foreach row [lsort -integer -index 1 $rows] {
            lassign $row edge - name
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
                if {[dict exists $last $edge,$bus] && $bit < [dict get $last $edge,$bus]} {
                    lappend errors "$name runs against the order of $bus on the $edge edge"
                }
                dict set last $edge,$bus $bit
            }
        }
        if {[llength $errors]} {
            error "pin order failed checks:\n[join $errors \n]"
        }

        if {$write_views} {
            set file [open $pins_file.part w]
            puts $file "# [$block getName] pin order, written by flow/ofp/views.tcl from final.odb"
            puts $file "# coordinates are pin centers in um, supply pins are TopMetal1 stripes listed west to east"
            puts $file [format "%-12s %5s  %-20s %-10s %10s %10s" edge index port layer x y]
            foreach edge [concat [dict keys $edges] supply] {
                set index 0
                foreach row [lsort -integer -index 1 $rows] {
                    lassign $row row_edge - name layer x y
                    if {$row_edge eq $edge} {
                        puts $file [format "%-12s %5d  %-20s %-10s %10.3f %10.3f" $edge $index $name $layer [flow_um $x] [flow_um $y]]
                        incr index
                    }
                }
            }
            close $file
            file rename -force $pins_file.part $pins_file
        }
        require_view $pins_file

        # every port listed once, in the order of the database
        set listed {}
        foreach line [split [read_text $pins_file] \n] {
            if {[string match "#*" $line] || [string match "edge *" $line] || $line eq ""} {
                continue
            }
            if {[llength $line] != 6} {
                error "$pins_file: line not understood: $line"
            }
            lappend listed [lrange $line 0 2]
        }
        set expected {}
        foreach edge [concat [dict keys $edges] supply] {
            set index 0
            foreach row [lsort -integer -index 1 $rows] {
                if {[lindex $row 0] eq $edge} {
                    lappend expected [list $edge $index [lindex $row 2]]
                    incr index
                }
            }
        }
        if {$listed ne $expected} {
            error "$pins_file does not match the database"
        }
        puts "pin order check passed: [llength $listed] pin shapes"
    }
}
