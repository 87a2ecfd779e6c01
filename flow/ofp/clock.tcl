source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/place.tcl
source $flow_root/flow/lib/cts.tcl

# tree
set tree_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_gate_cluster_size 8
set cts_gate_cluster_diameter 150
set cts_buffer_distance 300

# leaf clusters made after the tree, buffered for the typical corner's 150 ps with margin
set leaf_buffer sg13g2_buf_8
set leaf_cluster_size 8
set leaf_cluster_diameter 100

# stage spreading: the global router's cell is 15 tracks of 0.48 um
set gcell_um 7.2
set spread_reach 3
set spread_rounds 4

# repair
set setup_margin 0.0
set hold_margin 0.08
set repair_tns_percent 100
set repair_passes 10

flow_load 3_place {slow fast}
flow_source_rc $flow_root/flow/ofp/clock_rc.tcl
flow_read_sdc $sdc_func func $signoff_corner(slow) slow
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SRAM clock pins
# They are taken off clk_core so that the tree builder does not give them a macro tree of their
# own, and are joined again once the tree stands.
set sram_clocks [detach_macro_clocks A_CLK]
puts "[llength $sram_clocks] SRAM clock pins detached"

# trees
# The tree builder's own latency balancing strings buffers in series down every branch, so it is
# turned off here and the tree is balanced below. Without a buffer at each branch point, the roots
# of the gated trees drive up to 32 leaf buffers, so nets over the library's fanout limit of 8 are
# split after the tree is built.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -repair_clock_nets -no_insertion_delay
set clock_split_index 0
foreach clock {clk_core hclk clk_smp} {
    puts "[split_clock_fanout $clock 8 sg13g2_buf_8] buffers split $clock nets over fanout 8"
}
detailed_placement

# electrical repair
# The tree builder moves each clock gate towards its flops, which stretches the enable nets. scan_en
# and scan_mode are freed as in the place stage so that their trees are repaired too.
unset_case_analysis [get_ports $test_ports]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $test_ports]
detailed_placement
flow_save 4_0_tree

# gated branches
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_hoist_index 0
puts "[hoist_clock_gates clk_core 16 sg13g2_buf_16 0.35] clock gates fed from higher in the tree"

# skew
# The free branches are delayed to within the skew target of the latest sink. Registers get a
# tighter target than the SRAM clock pins, which must stay ahead of their read registers.
set balance_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set clock_isolate_index 0
set clock_balance_index 0
proc no_bound {iterm} {
    return ""
}
set clock_wide_index 0
puts "[isolate_clock_sinks clk_core $leaf_buffer $leaf_cluster_size $leaf_cluster_diameter] sink groups given a buffer of their own"
foreach clock {clk_core hclk clk_smp} {
    puts "[split_wide_clock_leaves $clock $leaf_buffer $leaf_cluster_size $leaf_cluster_diameter] buffers split wide $clock leaves"
}
puts "[balance_clock_tree clk_core 0.35 $balance_masters 0.04 no_bound] clock stages put in for the registers"

# hclk port registers
# Every hclk register is on a port path, and sign-off holds each within 0.6 ns of their mean
# arrival. The registers on the port net and the gated branches are balanced as one group.
puts "[isolate_clock_sinks hclk $leaf_buffer $leaf_cluster_size $leaf_cluster_diameter] hclk sink groups given a buffer of their own"
puts "[balance_clock_tree hclk 0.25 $balance_masters 0.04 no_bound] clock stages put in for hclk"

# SRAM clock pins, no later than the read registers
set macro_reads [dict create]
foreach item $sram_clocks {
    lassign [drive_macro_clock [lindex $item 0] A_CLK A_DOUT sg13g2_buf_8 0.05] macro pin target parent
    dict set macro_reads $pin [lmap pair [read_registers $macro A_DOUT] {[lindex $pair 0] findITerm CLK}]
}
proc macro_clock_bound {iterm} {
    if {![dict exists $::macro_reads $iterm]} {
        return ""
    }
    return [expr {[tcl::mathfunc::min {*}[lmap read [dict get $::macro_reads $iterm] {pin_arrival $read}]] - 0.05}]
}
puts "[balance_clock_tree clk_core 0.40 $balance_masters 0.04 macro_clock_bound] clock stages put in for the SRAMs"
detailed_placement

# clock stages apart
# Stages on one net above the leaf level are kept out of each other's global-routing cells, so that
# the detailed router joins them on the clock layers and not in the pin-access guides below.
spread_clock_tree {clk_core hclk clk_smp} $gcell_um $spread_reach $spread_rounds

# strap via columns
# Stages above the leaf level keep 2 um from the TopMetal1 stripes and two sites free on either
# side, so that their pins reach Metal4 by a straight via stack.
set trunk_stages [clock_trunk_stages {clk_core hclk clk_smp}]
foreach inst $trunk_stages {
    dpl::set_padding_inst $inst 2 2
}
puts "[clear_strap_columns {clk_core hclk clk_smp} TopMetal1 2.0] of [llength $trunk_stages] clock stages moved off the strap via columns"
detailed_placement
global_connect
estimate_parasitics -placement
foreach item $sram_clocks {
    set pin [[lindex $item 0] findITerm A_CLK]
    puts [format "%s A_CLK at %.3f ns, read registers from %.3f ns" [[lindex $item 0] getName] \
        [pin_arrival $pin] [expr {[macro_clock_bound $pin] + 0.05}]]
}
flow_save 4_1_tree

# repair against the built tree
# The port budgets are taken at the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
flow_read_sdc $sdc_func func $signoff_corner(slow) slow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack [flow_report 4_cts timing_before_repair]

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes

detailed_placement
check_placement -verbose
global_connect

flow_save 4_cts

# reports
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [flow_report 4_cts timing_max_$corner]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > [flow_report 4_cts timing_min_$corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report 4_cts electrical]
report_corner_slack [flow_report 4_cts timing_summary]
report_design_area
