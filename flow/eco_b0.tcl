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
set block [ord::get_db_block]
set touched {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_b0: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_b0: $inst_name/$pin is not connected"
    }
    return $net
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {hypot($ix - $x, $iy - $y)}]
}

# Take the nearest unused spare cell of a kind
# Spare cells are named spare_GROUP_KIND_INDEX, with their inputs on the group's tie-low net.
set used {}
proc take_spare {kind x y} {
    set best NULL
    set best_distance 1e12
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\\d+_${kind}(_\\d+)?\$" $name] || [dict exists $::used $name]} continue
        set d [distance $inst $x $y]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        error "eco_b0: no spare $kind left"
    }
    dict set ::used [$best getName] 1
    puts [format "eco_b0: %s for %s, %.1f um from the anchor" [$best getName] $kind [expr {$best_distance / 1000.0}]]
    return $best
}

# Move one pin to another net, and mark both nets for routing
# The spare tie nets and the tie cell are dont_touch against timing repair; the flag is lifted for the edit alone.
proc move_pin {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    set kept {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        odb::dbITerm_disconnect $term
    }
    odb::dbITerm_connect $term $net
    dict set ::touched [$net getName] $net
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] b0_$name]
    dict set ::touched [$net getName] $net
    return $net
}

# Place a spare gate: inputs as pin-net pairs, output on a new net
proc gate {kind name inputs x y} {
    set inst [take_spare $kind $x $y]
    foreach {pin net} $inputs {
        move_pin $inst $pin $net
    }
    set net [new_net $name]
    move_pin $inst Y $net
    return $net
}

# Find the output net of a cell whose inputs are exactly the given nets
proc existing_gate {nets} {
    set wanted [lsort [lmap net $nets {$net getName}]]
    foreach term [[lindex $nets 0] getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set inputs {}
        set output NULL
        foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
            if {[$other isInputSignal]} {
                lappend inputs [[$other getNet] getName]
            } elseif {[$other isOutputSignal]} {
                set output [$other getNet]
            }
        }
        if {[lsort $inputs] eq $wanted && $output ne "NULL"} {
            return [list $output [[$inst getMaster] getName]]
        }
    }
    return {}
}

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

# Find the register outputs that the overrun flag reads
# ASAP7's scan flop has only QN, so every register output below is inverted.
set trigger {u_control_registers.trigger$_DFF_P_}
set read_bit {u_control_registers.access_read_data[3]$_DFFE_PP_}
set valid_n [pin_net {u_register_bridge.access_valid$_DFF_P_} QN]
set write_n [pin_net {u_register_bridge.held_write$_DFFE_PP_} QN]
set data3_n [pin_net {u_register_bridge.held_write_data[3]$_DFFE_PP_} QN]
for {set bit 0} {$bit < 8} {incr bit} {
    set address_n($bit) [pin_net "u_register_bridge.held_address\[$bit\]\$_DFFE_PP_" QN]
}
set capture_busy_n [pin_net {u_capture.capture_busy$_DFFE_PP_} QN]
set search_busy_n [pin_net {u_search_control.search_busy$_DFFE_PP_} QN]
set trigger_request [pin_net $trigger D]
set read_value [pin_net $read_bit D]

# Find the core reset
# It is the output of the synchronizer's test-mode bypass, the second gate after the second stage.
set stage_n [pin_net {u_core_reset.second_stage$_DFF_P_} QN]
set reset NULL
foreach term [$stage_n getITerms] {
    if {![$term isInputSignal]} continue
    set first [$term getInst]
    if {![string match NAND2* [[$first getMaster] getName]]} continue
    set first_out [[$first findITerm Y] getNet]
    foreach next [$first_out getITerms] {
        if {[$next isInputSignal] && [string match AND2* [[[$next getInst] getMaster] getName]]} {
            set reset [[[$next getInst] findITerm Y] getNet]
        }
    }
}
if {$reset eq "NULL"} {
    error "eco_b0: no core reset net after the synchronizer's bypass"
}
puts "eco_b0: core reset [$reset getName]"

# Reuse the register map's decode of the upper address bits where it exists
lassign [[find_inst $trigger] getLocation] x y
set upper [existing_gate [list $address_n(4) $address_n(5) $address_n(6) $address_n(7)]]
set low [existing_gate [list $address_n(2) $address_n(3)]]
if {![llength $upper] || ![llength $low]} {
    error "eco_b0: no decode of the address bits 7 to 2 in the register map"
}
set upper [lindex $upper 0]
set low [lindex $low 0]
puts "eco_b0: address bits 7 to 4 zero on [$upper getName], bits 3 and 2 zero on [$low getName]"

# Decode a STATUS access: address 0x02
set address1 [gate invx1 address1 [list A $address_n(1)] $x $y]
set not_status_high [gate nand2x1 not_status_high [list A $upper B $low] $x $y]
set not_status_low [gate nand2x1 not_status_low [list A $address_n(0) B $address1] $x $y]
set status [gate nor2x1 status [list A $not_status_high B $not_status_low] $x $y]
set status_n [gate invx1 status_n [list A $status] $x $y]

# Clear on a STATUS write with bit 3 set
set write_access [gate nor2x1 write_access [list A $valid_n B $write_n] $x $y]
set status_bit3 [gate nor2x1 status_bit3 [list A $data3_n B $status_n] $x $y]
set clear_n [gate nand2x1 clear_n [list A $write_access B $status_bit3] $x $y]

# Set on a trigger while a capture or search is busy
set busy [gate nand2x1 busy [list A $capture_busy_n B $search_busy_n] $x $y]
set set_n [gate nand2x1 set_n [list A $trigger_request B $busy] $x $y]

# Hold the flag in a spare scan flop
# next = ~reset & (set | flag & ~clear), so a set wins over a clear. The flop joins the trigger's clock leaf,
# which no clock gate stops, and the scan chain just ahead of the trigger.
set flop [take_spare sdfhx1 $x $y]
set flag_n [new_net flag_n]
move_pin $flop QN $flag_n
set flag [gate invx1 flag [list A $flag_n] $x $y]
set hold_n [gate nand2x1 hold_n [list A $flag B $clear_n] $x $y]
set next [gate aoi22x1 next [list A1 $set_n A2 $hold_n B1 $reset B2 $reset] $x $y]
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

# Take the wires off every net whose pins changed
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_b0: [dict size $touched] nets to route"

# Route the changed nets, above the unchanged base layers
global_route -end_incremental -congestion_report_file $out/congestion_b0.rpt
detailed_route -output_drc $out/b0_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_b0: $violations router violations"
global_connect

# Report both modes on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set func_setup [worst_slack -max -corner slow]
set func_hold [worst_slack -min -corner fast]
puts [format "eco_b0 func: setup %.1f ps (SS), hold %.1f ps (FF)" $func_setup $func_hold]
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -corner slow -through [get_pins [$flop getName]/D] -digits 1
report_checks -path_delay min -corner fast -through [get_pins [$flop getName]/D] -digits 1
report_checks -path_delay max -corner slow -through [get_pins {u_control_registers.access_read_data\[3\]$_DFFE_PP_/D}] -digits 1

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
