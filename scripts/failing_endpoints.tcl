# Setup endpoints under a slack bound, with their start points

source $::env(ROOT)/flow/setup.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
load_parasitics
if {[info exists ::env(CHECK_ROUTED)]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# List every endpoint under the bound
set bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
puts "failing endpoints: [llength $ends] under $bound ps"
set out [open $::env(CHECK_OUT) w]
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts $out [format "%.1f\t%s\t%s" [get_property $end slack] [get_full_name $finish] [get_full_name $start]]
}
close $out
report_worst_slack -max -digits 1
report_tns -digits 1
