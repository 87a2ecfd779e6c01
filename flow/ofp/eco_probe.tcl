# Extraction probe of the ECO: reads a routed database that the ECO saved, extracts it, and writes
# the nets whose drivers the extraction left without parasitics in whole or in part, and the pins
# over their slew or capacitance limit on the extracted wires. The ECO runs it in a session of its
# own, because extraction in the ECO's session drops the router's patches, which the detailed router
# then refuses (DRT-1010).
#   ECO_PROBE  name of the database under the build folder, without .odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/eco.tcl

if {![info exists ::env(ECO_PROBE)]} {
    error "ECO_PROBE names no database"
}
set probe $::env(ECO_PROBE)
flow_load $probe {slow fast}
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$probe.spef
flow_read_spef $build_dir/$probe.spef
set ::clock_tree_built 1
flow_read_sdc $sdc_func func $signoff_corner(slow) slow
set_propagated_clock [all_clocks]

set opens [unannotated_nets]
set report [flow_report $probe electrical]
report_check_types -max_slew -max_capacitance -violators > $report
set pins [violating_pins $report]

set channel [open $build_dir/$probe.nets.part w]
foreach net $opens {
    puts $channel [list open $net]
}
foreach pin $pins {
    puts $channel [list limit $pin]
}
puts $channel "end [llength $opens] [llength $pins]"
close $channel
file rename -force $build_dir/$probe.nets.part $build_dir/$probe.nets
puts "[llength $opens] nets with loads lack parasitics in whole or in part, [llength $pins] pins over a limit"
