# Metal-only ECO of revision B0

set corners {slow fast}
source $::env(ROOT)/flow/setup.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
load_parasitics
set_routing_layers -signal M2-M7 -clock M5-M7
set eco_name b0
source $::env(ROOT)/flow/eco_spares.tcl

global_route -start_incremental

# Move the tie bit to a spare tie-low cell
# The candidates' tie bit leaves the kept TIEHI cell for the tie-low net of the nearest spare group, so that a
# listed entry is kept against a new one of equal key unless the new one has the lower code phase.
set tie_net [pin_net u_tie_bit.u_cell H]
set tie_loads {}
foreach term [$tie_net getITerms] {
    if {[$term isInputSignal]} {
        lappend tie_loads $term
    }
}
if {![llength $tie_loads]} {
    error "eco_b0: the tie net [$tie_net getName] has no load"
}
lassign [[[lindex $tie_loads 0] getInst] getLocation] tie_x tie_y
set tie_low [take_spare tielo $tie_x $tie_y]
set tie_low_net [[$tie_low findITerm L] getNet]
foreach term $tie_loads {
    move_pin [$term getInst] [[$term getMTerm] getName] $tie_low_net
    puts "eco_b0: [[$term getInst] getName]/[[$term getMTerm] getName] moved from the TIEHI net to [$tie_low_net getName]"
}
dict unset touched [$tie_net getName]
set wire [$tie_net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}

# Clear the candidate and peak registers with the list when a satellite starts
clear_at_start {u_detector.peak_valid$_DFF_P_}
clear_at_start {u_detector.list.candidate_valid$_DFF_P_}

# Decode the flag's clear beside the trigger register
# ASAP7's scan flop has only QN, so every register output below is inverted.
set trigger {u_control_registers.trigger$_DFF_P_}
set read_bit {u_control_registers.access_read_data[3]$_DFFE_PP_}
set read_value [pin_net $read_bit D]
lassign [[find_inst $trigger] getLocation] x y
set reset [core_reset $x $y]
lassign [status_clear_n $x $y] clear_n status_n valid_n

# Hold the flag in a spare scan flop
# The flop joins the trigger's clock leaf, which no clock gate stops, and the scan chain just ahead of the trigger.
set flop [take_spare sdfhx1 $x $y]
set flag_n [new_net flag_n]
move_pin $flop QN $flag_n
lassign [overrun_next $flag_n $clear_n $reset $x $y] next flag
move_pin $flop D $next
move_pin $flop CLK [pin_net $trigger CLK]
move_pin $flop SE [pin_net $trigger SE]
move_pin $flop SI [pin_net $trigger SI]
move_pin [find_inst $trigger] SI $flag_n

# Read the flag as STATUS bit 3
lassign [[find_inst $read_bit] getLocation] x y
set valid_status [gate nor2x1 valid_status [list A $valid_n B $status_n] $x $y]
set read_flag_n [gate nand2x1 read_flag_n [list A $valid_status B $flag] $x $y]
set read_value_n [gate invx1 read_value_n [list A $read_value] $x $y]
set read_bit3 [gate nand2x1 read_bit3 [list A $read_value_n B $read_flag_n] $x $y]
move_pin [find_inst $read_bit] D $read_bit3
puts "eco_b0: overrun flag in [$flop getName], [dict size $used] spare cells used"

set violations [route_touched $out]

# Report both modes on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set func_setup [worst_slack -max -corner slow]
set func_hold [worst_slack -min -corner fast]
puts [format "eco_b0 func: setup %.1f ps (SS), hold %.1f ps (FF)" $func_setup $func_hold]
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -corner slow -through [get_pins [$flop getName]/D] -digits 1
report_checks -path_delay min -corner fast -through [get_pins [$flop getName]/D] -digits 1
report_checks -path_delay max -corner slow -through [get_pins {u_control_registers.access_read_data\[3\]$_DFFE_PP_/D}] -digits 1
foreach ring {u_detector.peak_valid u_detector.list.candidate_valid} {
    report_checks -path_delay max -corner slow -through [get_pins "$ring\$_DFF_P_/D"] -digits 1
    report_checks -path_delay min -corner fast -through [get_pins "$ring\$_DFF_P_/D"] -digits 1
}

# Write the chains with the new flop ahead of the trigger
set in [open $::env(CHAINS)]
set chains [open $out/scan_chains.txt w]
set inserted 0
foreach line [split [string trimright [read $in] \n] \n] {
    lassign $line chain clock name
    if {[string map {\\ {}} $name] eq $trigger} {
        puts $chains "$chain $clock [$flop getName]"
        incr inserted
    }
    puts $chains $line
}
close $in
close $chains
if {$inserted != 1} {
    error "eco_b0: the trigger is not in the scan chains file"
}

write_db $out/b0.odb
write_def $out/nannygai_acq.def
write_verilog $out/nannygai_acq.v
write_spef $out/nannygai_acq.spef

set_mode shift
read_sdc $::env(ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]
set shift_setup [worst_slack -max -corner slow]
set shift_hold [worst_slack -min -corner fast]
puts [format "eco_b0 shift: setup %.1f ps (SS), hold %.1f ps (FF)" $shift_setup $shift_hold]
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1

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
    error "eco_b0: missed after the ECO: [join $misses {, }]"
}
