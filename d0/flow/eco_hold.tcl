# Revision D0: hold ECO on the routed design
# A0's stage (flow/eco_hold.tcl) with D0's constraints.

set corners {slow fast}
source $::env(ROOT)/flow/setup.tcl
set out $::env(STAGE_DIR)
set hold_margin 10
set delay_cell BUFx2_ASAP7_75t_R

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/d0/constraints/func.sdc
set_propagated_clock [all_clocks]
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# Print the worst slacks of the mode in force
# Setup is read at SS and hold at FF; each line starts with "eco" for the make log.
proc report_mode {mode stage} {
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts [format "eco %s %s: setup %.1f ps (SS), hold %.1f ps (FF)" $mode $stage $setup $hold]
    return [list $setup $hold]
}

# List the hold endpoints at FF under the margin
proc hold_misses {} {
    with_output_to_variable text {
        report_checks -path_delay min -corner fast -slack_max $::hold_margin -group_path_count 1000 \
            -endpoint_path_count 1 -format end -digits 1
    }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
            lappend pins [list $pin $slack]
        }
    }
    return $pins
}

proc show_misses {mode misses} {
    puts "eco $mode: [llength $misses] hold endpoints under $::hold_margin ps at FF"
    foreach miss [lrange $misses 0 19] {
        puts "    [lindex $miss 0] [lindex $miss 1]"
    }
}

# Time the routed design in functional mode
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_mode func before
show_misses func [hold_misses]
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1

# Open the rows and the routes to edits
# Each instance's master is kept, so that new and resized cells can be told from the rest.
remove_fillers
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair functional hold
# Only endpoints under the margin are repaired: by default the repair pads ends that meet it too, which cost a
# thousand buffers in a trial.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
report_mode func repaired

# Switch to the shift mode
# The first change of mode drops the functional constraints, so functional timing is read again at the end
# from the written parasitics.
set_mode shift
read_sdc $::env(ROOT)/d0/constraints/shift.sdc
set_propagated_clock [all_clocks]
report_mode shift before
set misses [hold_misses]
show_misses shift $misses
if {[llength $misses]} {
    report_checks -path_delay min -corner fast -digits 1 -to [get_pins [lindex $misses 0 0]]
}

# Repair shift hold
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# Delay the scan inputs that the repair left
# Hold repair can leave an endpoint where it finds no room on the path. A buffer in front of an SI pin delays
# only that stitching hop, which functional mode does not time.
for {set round 1} {$round <= 3} {incr round} {
    set cured 0
    foreach miss [hold_misses] {
        lassign $miss pin slack
        if {![string match */SI $pin]} continue
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
        puts "eco shift: delay cell before $pin ($slack ps)"
        incr cured
    }
    if {!$cured} break
}
report_mode shift repaired
show_misses shift [hold_misses]

# Legalize new and resized cells alone
set kept {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells, [llength $kept] cells locked"
detailed_placement
check_placement -verbose
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed
set touched {}
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"

# Fill the rows again
set fillers {}
foreach flavor $flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Report shift mode on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
lassign [report_mode shift after] shift_setup shift_hold
show_misses shift [hold_misses]
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1
report_design_area

write_db $out/eco.odb
write_def $out/nannygai_acq.def
write_verilog $out/nannygai_acq.v
write_spef $out/nannygai_acq.spef

# Report functional mode on the written parasitics
# The new mode gets a scene for each corner on the written SPEF before its constraints are read, since the
# port budgets follow the clock arrivals that a scene times. Its libraries are named by file, since two FF
# views share one library name. Hold at the register port reads up to 0.7 ps higher here than in a session
# of functional mode alone.
proc corner_libraries {tag} {
    set files {}
    foreach flavor $::flavors {
        lappend files $::libdir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
        foreach kind {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $::libdir/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_*.lib.gz]
        }
    }
    foreach macro $::macros {
        lappend files $::libdir/$macro.lib
    }
    return $files
}
set_mode func
read_spef -name eco $out/nannygai_acq.spef
define_scene func_slow -mode func -liberty [corner_libraries SS] -spef eco
define_scene func_fast -mode func -liberty [corner_libraries FF] -spef eco
read_sdc $::env(ROOT)/d0/constraints/func.sdc
set_propagated_clock [all_clocks]
set func_setup [worst_slack -max -scene func_slow]
set func_hold [worst_slack -min -scene func_fast]
puts [format "eco func after: setup %.1f ps (SS), hold %.1f ps (FF)" $func_setup $func_hold]
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes func_fast -group_path_count 5 -format end -digits 1

# Stop on a miss
set misses {}
foreach {name slack} [list "func setup" $func_setup "func hold" $func_hold "shift setup" $shift_setup "shift hold" $shift_hold] {
    if {$slack < 0} {
        lappend misses "$name [format %.1f $slack] ps"
    }
}
if {$violations > 0} {
    lappend misses "$violations router violations"
}
if {[llength $misses]} {
    error "eco: missed after the ECO: [join $misses {, }]"
}
