# Candidate list setup with the tie bit at either value

source $::env(ROOT)/flow/setup.tcl
set tie_name [expr {[info exists ::env(TIE_CELL)] ? $::env(TIE_CELL) : "u_tie_bit.u_cell"}]
set failures 0

proc verdict {name ok detail} {
    puts "check $name: [expr {$ok ? "PASS" : "FAIL"}] $detail"
    if {!$ok} {
        incr ::failures
    }
}

# Load the routed design at SS
puts "tie timing: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
load_parasitics

# Shorten the core clock on request
# A test of the check itself: a period far below the design's must make both cases fail.
if {[info exists ::env(CHECK_PERIOD)]} {
    create_clock -name clk_core -period $::env(CHECK_PERIOD) [get_ports clk_core]
    set_propagated_clock [get_clocks clk_core]
    puts "tie timing: clk_core period set to $::env(CHECK_PERIOD) ps"
}

# Find the tie cell and the list registers
set block [ord::get_db_block]
set tie_cell [$block findInst $tie_name]
if {$tie_cell eq "NULL"} {
    verdict tie_cell 0 "no instance $tie_name"
    exit 1
}
set tie_master [[$tie_cell getMaster] getName]
if {![string match TIEHI* $tie_master]} {
    verdict tie_cell 0 "$tie_name is a $tie_master, not a tie-high cell"
    exit 1
}
set tie_pin [get_pins $tie_name/H]
set endpoints [get_pins u_detector.list.*/D]
set phase_registers [get_cells u_detector.list.*phase_inverted*]
set key_pins [get_pins u_detector.list.entry_key*/D]
if {[llength $endpoints] == 0 || [llength $phase_registers] == 0 || [llength $key_pins] == 0} {
    verdict registers 0 "candidate list registers not found"
    exit 1
}
puts "tie timing: $tie_name ($tie_master), [llength $endpoints] list register inputs"

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Read the worst slack of an end-format report
# Returns the lowest slack and its endpoint, or an empty list when no endpoint line parses.
proc worst_of {report} {
    set worst {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s.*\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin slack]} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    return $worst
}

# Count the comparator endpoints that a phase register reaches
# The phase enters the entry keys only through the insertion comparators.
proc phase_endpoints {} {
    with_output_to_variable text {
        report_checks -path_delay max -from $::phase_registers -to $::key_pins \
            -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
    }
    set count 0
    foreach line [split $text \n] {
        if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
            incr count
        }
    }
    return $count
}

# Time one case of the tie net
proc time_case {name} {
    with_output_to_variable text {
        report_checks -path_delay max -to $::endpoints -group_path_count 1 -format end -digits 1
    }
    set worst [worst_of $text]
    set reached [phase_endpoints]
    puts "tie timing: $name report"
    puts $text
    if {$worst eq ""} {
        verdict $name 0 "no setup path to the list registers in the report"
        return {}
    }
    lassign $worst slack pin
    return [list $slack $pin $reached]
}

# Time the net as built
set built [time_case tie_built]
if {$built ne ""} {
    lassign $built slack pin reached
    verdict tie_built [expr {$slack >= 0}] \
        "worst setup slack $slack ps at SS into the candidate list, at $pin; $reached of [llength $key_pins] key inputs timed from the phase"
}

# Time the net held at 0
# Holding the pin must make the phase comparators live; if no key input is reached from the phase, the hold
# did not take effect and the case fails.
set_case_analysis 0 $tie_pin
set low [time_case tie_low]
if {$low ne ""} {
    lassign $low slack pin reached
    verdict tie_low [expr {$slack >= 0 && $reached > 0}] \
        "worst setup slack $slack ps at SS into the candidate list, at $pin, tie net held at 0; $reached of [llength $key_pins] key inputs timed from the phase"
}
unset_case_analysis $tie_pin

puts "check summary: $failures failed"
if {$failures} {
    exit 1
}
