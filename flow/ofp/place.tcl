source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/floorplan.tcl
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/lib/place.tcl

flow_load 2_3_pdn
flow_read_sdc $sdc_func func $signoff_corner(slow) slow

# read registers beside the SRAM pins
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set pairs [read_registers $macro A_DOUT]
    set width [llength [lsearch -all [lmap iterm [$macro getITerms] {[$iterm getMTerm] getName}] A_DOUT*]]
    if {[llength $pairs] != $width} {
        error "[$macro getName]: [llength $pairs] read registers for $width outputs"
    }
    place_read_registers $macro $pairs $read_register_rows
}

# west column channels
foreach channel [block_column_channels $channel_min] {
    puts "soft blockage over channel $channel"
}

# global placement
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

# scan chains
set chains [stitch_scan_chains $scan_chain_clocks $scan_enable_port $sync_first_stage_patterns sg13g2_buf_2 50.0]
foreach chain $chains {
    puts [format "scan chain %d on %-8s %6d flops" {*}$chain]
}

# tie cells
# The netlist shares one tie cell per value over thousands of pins, so every pin gets its own. They
# are put in after global placement, which carried ties put in before it up to 750 um away from
# their SRAM pins along the crowded macro edges.
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# electrical repair
# The func SDC holds scan_en and scan_mode at 0, and the resizer leaves a constant net alone. Both
# are freed here so that their loads (6,000 and 46) get buffer trees, and held again for the
# timing reports.
unset_case_analysis [get_ports $test_ports]
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $test_ports]

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 4]"
}

flow_save 3_place

# slow corner timing
# the scan inputs are only constrained once the chains are stitched, so the setup check waits until here
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > [flow_report 3_place check_setup]
if {[file size [flow_report 3_place check_setup]] > 0} {
    error "check_setup is not clean, see [flow_report 3_place check_setup]"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > [flow_report 3_place timing_max]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report 3_place electrical]
report_checks -path_delay max -group_path_count 1 -format end > [flow_report 3_place timing_groups]
report_wns > [flow_report 3_place timing_summary]
report_tns >> [flow_report 3_place timing_summary]
report_power > [flow_report 3_place power]
report_wns
report_tns
report_design_area
