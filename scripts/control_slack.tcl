# Setup slack into the control registers of the routed design
# The read data and status flags must keep a margin at SS, so that a later metal-only change through spare
# gates still meets timing there.

set corners {slow}
source $::env(ROOT)/flow/setup.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules

# Find every setup endpoint of the control registers
set bound [expr {[info exists ::env(CONTROL_MARGIN)] ? $::env(CONTROL_MARGIN) : 100.0}]
set pins [get_pins -of_objects [get_cells u_control_registers.*] -filter "direction == input"]
set ends [find_timing_paths -path_delay max -to $pins -group_path_count 100000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
    error "control slack: no timed endpoint in u_control_registers"
}

# Report the worst of them and the worst of each register group
set worst ""
set groups [dict create]
foreach end $ends {
    set slack [get_property $end slack]
    set name [get_full_name [get_property $end endpoint]]
    set group [regsub -all {\[\d+\]} [lindex [split $name $] 0] {[*]}]
    if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
        dict set groups $group [list $slack [get_full_name [get_property $end startpoint]]]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name [get_full_name [get_property $end startpoint]]]
    }
}
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] slack start
    puts [format "control slack: %-48s %7.1f ps from %s" $group $slack $start]
}
lassign $worst slack name start
set verdict [expr {$slack >= $bound ? "PASS" : "FAIL"}]
puts [format "check control_slack: %s worst %.1f ps into %d endpoints of the control registers (%s from %s), at least %.0f ps at SS" \
    $verdict $slack [llength $ends] $name $start $bound]
if {$verdict ne "PASS"} {
    exit 1
}
