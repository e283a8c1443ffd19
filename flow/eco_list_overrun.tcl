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
# The synthesized flag keeps its flop, its read path and its scan position; only its D input moves to the new
# next-state logic, and the old logic is left without a load.
set flag {u_control_registers.overrun$_DFFE_PP_}
set flop [find_inst $flag]
lassign [$flop getLocation] x y
set reset [core_reset $x $y]
lassign [status_clear_n $x $y] clear_n status_n valid_n
set old_next [pin_net $flag D]
lassign [overrun_next [pin_net $flag QN] $clear_n $reset $x $y] next flag_q
move_pin $flop D $next
puts "metal: [$old_next getName] left without a load by $flag/D"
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
