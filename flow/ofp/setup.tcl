set design ofp
set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file join $flow_root build $design]
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_dir $build_dir/kit
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $sram_dir/lef/$master.lef
}

# graded liberty per corner
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
foreach {corner suffix} $corner_names {
    set liberty($corner) [list $kit_dir/sg13g2_stdcell_$suffix.lib]
    foreach master $macro_masters {
        lappend liberty($corner) $kit_dir/${master}_[dict get $macro_corner_names $corner].lib
    }
}
set signoff_corner(slow) slow_1p08V_125C
set signoff_corner(fast) fast_1p32V_m40C

# inputs
set netlist $build_dir/synth/ofp_synth.v
if {[info exists ::env(NETLIST)]} {
    set netlist [file normalize $::env(NETLIST)]
}
set sdc_func $flow_root/constraints/ofp_func.sdc
if {[info exists ::env(SDC_FUNC)]} {
    set sdc_func [file normalize $::env(SDC_FUNC)]
}
set outline_file $build_dir/outline.tcl
set frozen_outline_file $flow_root/flow/ofp/outline_frozen.tcl

# floorplan
set utilization 0.52
set aspect_ratio 1.4
set notch_fraction 0.4
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set macro_halo 40.0
set pin_edge_halo 3.78
set channel_min 120.0
set clock_gap 120.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set clock_pin_depth 2.0
set pin_pitch_tracks 2
set pin_corner_clearance 20.0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set top_signal_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set topmetal_width 6.0
set topmetal_pitch 150.0
set topmetal_offset 40.0
set macro_strap_width 2.0
set macro_strap_pitch 60.0

# scan
set scan_enable_port scan_en
# test controls that the func SDC holds at 0, freed while the resizer repairs their nets
set test_ports {scan_en scan_mode}
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core hclk clk_smp}
# first stage of every ofp_sync and ofp_reset_sync, with or without the mapper's suffix and escapes
set sync_first_stage_patterns {{*.meta} {*.meta$*} {*.meta\[*} {*.meta\\\[*}}

# placement
set place_density 0.60
set read_register_rows 3

# floorplan check
set utilization_target 0.52
set notch_pin_reach 250.0
set read_register_reach 40.0
set channel_fill_limit 0.80
