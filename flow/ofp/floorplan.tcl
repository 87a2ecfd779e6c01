source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/floorplan.tcl

flow_threads
flow_read_kit
flow_require $netlist
read_verilog $netlist
link_design $design

if {[file exists $frozen_outline_file]} {
    source $frozen_outline_file
} else {
    flow_require $outline_file
    source $outline_file
}
lassign $outline(die) - - die_x1 - - notch_y notch_x - - die_y1
lassign $outline(core) core_x0 core_y0 core_x1 - - core_notch_y - - - core_y1

initialize_floorplan -site $site -die_area $outline(die) -core_area $outline(core)
flow_make_tracks

# notch
# the rows and the die already follow the L. The blockage and the obstructions on every layer keep
# the grid and the router out too, since some steps work on the bounding box.
block_region $notch_x $notch_y $die_x1 $die_y1

# memories by function
set chan_buf [find_macros RM_IHPSG13_1P_512x32_c2_bm_bist *chan_buf*]
set cov_buf [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist *cov_buf*]
set tpl_buf [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist *tpl_buf*]
set rec_buf [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist *rec_buf*]
set twd_buf [find_macros RM_IHPSG13_1P_64x64_c2_bm_bist *twd_buf*]
expect_count $chan_buf 4 "channel buffers"
expect_count $cov_buf 2 "covariance buffers"
expect_count $tpl_buf 2 "template buffers"
expect_count $rec_buf 1 "record buffers"
expect_count $twd_buf 1 "twiddle buffers"
lassign [macro_size [lindex $chan_buf 0]] - chan_h
lassign [macro_size [lindex $cov_buf 0]] wide_w wide_h
lassign [macro_size $twd_buf] - twd_h

proc snap_x {value} {
    return [expr {$::core_x0 + floor(($value - $::core_x0) / 0.48) * 0.48}]
}

# channel buffers along the south edge, pins north
set x $core_x0
foreach inst $chan_buf gap [list $macro_halo $clock_gap $macro_halo 0] {
    place_macro_at $inst [snap_x $x] $core_y0 MX
    set x [expr {[lindex [inst_box $inst] 2] + $gap}]
}
lassign [inst_box [lindex $chan_buf 1]] - - clock_gap_x0
lassign [inst_box [lindex $chan_buf 2]] clock_gap_x1

# west column
# pin edges face each other in pairs: channel buffer 0 with covariance 0, covariance 1 with template A,
# template B with the twiddle buffer. Back edges meet at one halo, and the rest of the height is
# shared by the three channels.
set column_used [expr {5 * $wide_h + $twd_h + 3 * $macro_halo}]
set channel [expr {floor(($core_y1 - $core_y0 - $column_used) / 3.0 / 3.78) * 3.78}]
if {$channel < $channel_min} {
    error "west column channels are [format %.1f $channel] um, below $channel_min um"
}
puts [format "west column channels %.2f um" $channel]
set column [list \
    [lindex $cov_buf 0] R0 $channel \
    [lindex $cov_buf 1] MX $macro_halo \
    [lindex $tpl_buf 0] R0 $channel \
    [lindex $tpl_buf 1] MX $macro_halo \
    $twd_buf R0 $channel]
set y [expr {$core_y0 + $chan_h}]
foreach {inst orientation space} $column {
    set y [expr {$y + $space}]
    place_macro_at $inst $core_x0 $y $orientation
    set y [lindex [inst_box $inst] 3]
}

# record buffer under the notch, flush east, pins south
# place_macro moves a macro by up to a track to line its pins up, so one site is left spare.
place_macro_at $rec_buf [snap_x [expr {$core_x1 - $wide_w - 0.48}]] [expr {$core_notch_y - $wide_h}] R0
set record_x0 [lindex [inst_box $rec_buf] 0]

# halos and rows
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach inst [concat $chan_buf $cov_buf $tpl_buf $rec_buf $twd_buf] {
    set edge [add_macro_halo $inst $macro_halo $pin_edge_halo $core_box]
    puts [format "%-40s %s pins %s" [$inst getName] [$inst getOrient] $edge]
}

# tapcells
# the library has no tap or endcap cell, so this step only cuts the rows under the macros.
cut_rows -halo_width_x $pin_edge_halo -halo_width_y $pin_edge_halo

# pins
# the channel mouths are the only open stretches of the west edge.
proc channel_mouth {lower upper} {
    return [list [lindex [inst_box $lower] 3] [lindex [inst_box $upper] 1]]
}
lassign [channel_mouth [lindex $tpl_buf 1] $twd_buf] ahb_y0 ahb_y1
lassign [channel_mouth [lindex $cov_buf 1] [lindex $tpl_buf 0]] scan_y0 scan_y1
set ahb_ports [ports_matching hresetn hclk ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready \
    ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp]
place_pin_row $ahb_ports $pin_layer_horizontal [list 0 $ahb_y0] [list 0 $ahb_y1] E $pin_pitch_tracks
set scan_ports [ports_matching scan_mode scan_en scan_in scan_out]
place_pin_row $scan_ports $pin_layer_horizontal [list 0 $scan_y0] [list 0 $scan_y1] E $pin_pitch_tracks

# south edge
set clock_x [expr {($clock_gap_x0 + $clock_gap_x1) / 2.0}]
place_pin_row [ports_matching clk_core rst_core_n] $pin_layer_vertical \
    [list [expr {$clock_x - 10}] 0] [list [expr {$clock_x + 10}] 0] N $pin_pitch_tracks
lassign [inst_box [lindex $chan_buf 3]] - - event_x0
set event_x0 [expr {$event_x0 + $macro_halo}]
place_pin_row [ports_matching evt_ready evt_valid evt_data] $pin_layer_vertical \
    [list $event_x0 0] [list [expr {$die_x1 - $pin_corner_clearance}] 0] N $pin_pitch_tracks

# notch edges, from the inner corner
proc packed_row_end {start count layer_pitch} {
    return [expr {$start + $count * $::pin_pitch_tracks * $layer_pitch}]
}
set notch_south_ports [concat [ports_matching clk_smp rst_smp_n smp_valid smp_start] [lrange [ports_matching smp_data] 0 31]]
set corner_x [expr {$notch_x + $pin_corner_clearance}]
set end_x [packed_row_end $corner_x [llength $notch_south_ports] $track_pitch_x]
if {$end_x > $record_x0 - $macro_halo} {
    error "notch south edge pins run into the record buffer"
}
place_pin_row $notch_south_ports $pin_layer_vertical [list $corner_x $notch_y] [list $end_x $notch_y] S $pin_pitch_tracks
# The clock pin reaches 2 um into the core, so that the via stack from it to the clock layers
# (Metal4, Metal5) stands clear of the notch's obstruction; on a pin of 0.72 um the Metal4 landing
# broke the spacing to it, and clk_smp was left to the signal route.
deepen_pin clk_smp $clock_pin_depth S
set notch_west_ports [lrange [ports_matching smp_data] 32 63]
set corner_y [expr {$notch_y + $pin_corner_clearance}]
set end_y [packed_row_end $corner_y [llength $notch_west_ports] $track_pitch_y]
place_pin_row $notch_west_ports $pin_layer_horizontal [list $notch_x $corner_y] [list $notch_x $end_y] W $pin_pitch_tracks

set missing [unplaced_ports]
if {[llength $missing]} {
    error "ports without a place: $missing"
}

flow_save 2_1_floorplan
