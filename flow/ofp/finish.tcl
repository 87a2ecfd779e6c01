source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/cts.tcl

# Decap cells are left out because they break Metal1 spacing (M1.b) in the kit's deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

flow_load 5_2_route {slow fast}

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

flow_save 6_1_fill

# timing on extracted parasitics
set ::clock_tree_built 1
flow_read_sdc $sdc_func func $signoff_corner(slow) slow
set_propagated_clock [all_clocks]
# The SPEF is read back into both corners, because the extraction alone did not reach the timing of
# every corner in this session (hold came out 0.5 ns worse than sign-off's).
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_1_fill.spef
flow_read_spef $build_dir/6_1_fill.spef
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [flow_report 6_1_fill timing_max_$corner]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [flow_report 6_1_fill timing_min_$corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report 6_1_fill electrical]
report_corner_slack [flow_report 6_1_fill timing_summary]
report_design_area
