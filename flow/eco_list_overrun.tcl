# Metal-only ECO of the candidate list's clear and the overrun flag's set

set corners {slow fast}
source $::env(ROOT)/flow/setup.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics
set_routing_layers -signal M2-M7 -clock M5-M7
set eco_name metal
source $::env(ROOT)/flow/eco_spares.tcl

global_route -start_incremental

# Clear the candidate and peak registers with the list when a satellite starts
clear_at_start {u_detector.peak_valid$_DFF_P_}
clear_at_start {u_detector.list.candidate_valid$_DFF_P_}

# Set the overrun flag from the trigger register's output
# Synthesis forms the set as an OA21 or OA211 of the two busy flags and the CONTROL write's decode. Its decode
# inputs move to the trigger register's output, so the flag keeps its flop, hold and clear logic, read path and
# scan position. Without that gate the whole next state is built from spares.
set flag {u_control_registers.overrun$_DFFE_PP_}
set flop [find_inst $flag]
lassign [$flop getLocation] x y
set busy [list [inverted_nets [pin_net {u_search_control.search_busy$_DFFE_PP_} QN]] \
    [inverted_nets [pin_net {u_capture.capture_busy$_DFFE_PP_} QN]]]
set set_gate [busy_gate [pin_net $flag D] $busy]
if {$set_gate ne "NULL"} {
    lassign [$set_gate getLocation] gate_x gate_y
    set trigger [gate invx1 trigger [list A [pin_net {u_control_registers.trigger$_DFF_P_} QN]] $gate_x $gate_y]
    foreach pin {B C} {
        if {[$set_gate findITerm $pin] ne "NULL"} {
            move_pin $set_gate $pin $trigger
        }
    }
    puts "metal: set gate [$set_gate getName] ([[$set_gate getMaster] getName]) takes the trigger register's output"
} else {
    set reset [core_reset $x $y]
    lassign [status_clear_n $x $y] clear_n status_n valid_n
    set old_next [pin_net $flag D]
    lassign [overrun_next [pin_net $flag QN] $clear_n $reset $x $y] next flag_q
    move_pin $flop D $next
    puts "metal: no set gate in the flag's next state; [$old_next getName] left without a load by $flag/D"
}
puts "metal: [dict size $used] spare cells used"

set violations [route_touched $out]

# Report both modes on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set func_setup [worst_slack -max -corner slow]
set func_hold [worst_slack -min -corner fast]
puts [format "metal func: setup %.1f ps (SS), hold %.1f ps (FF)" $func_setup $func_hold]
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
foreach endpoint [list $flag u_detector.peak_valid\$_DFF_P_ u_detector.list.candidate_valid\$_DFF_P_] {
    report_checks -path_delay max -corner slow -through [get_pins "$endpoint/D"] -digits 1
    report_checks -path_delay min -corner fast -through [get_pins "$endpoint/D"] -digits 1
}

write_db $out/metal.odb
write_def $out/nannygai_acq.def
write_verilog $out/nannygai_acq.v
write_spef $out/nannygai_acq.spef

set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set shift_setup [worst_slack -max -corner slow]
set shift_hold [worst_slack -min -corner fast]
puts [format "metal shift: setup %.1f ps (SS), hold %.1f ps (FF)" $shift_setup $shift_hold]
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
    error "metal: missed after the ECO: [join $misses {, }]"
}
