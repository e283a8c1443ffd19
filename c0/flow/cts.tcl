# Revision C0: clock tree with gated SRAM clocks, and timing repair
# As A0's stage (flow/cts.tcl), with each SRAM's own clock gate in place of A0's macro buffer, and
# without the tie net's two repair passes.

set corners {slow fast}
source $::env(ROOT)/flow/setup.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
read_sdc $::env(ROOT)/constraints/func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# Take the SRAM clock gates off the tree
# Each SRAM wrapper has a gate for the macro alone and one for its read-data register. The tree builder
# would put the macro gates' inputs on the leaves; they are hung higher on the register tree after it is
# built instead, so that each macro is clocked ahead of its pin registers.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate_net [[$inst findITerm clk] getNet]
    set gate ""
    foreach term [$gate_net getITerms] {
        if {[$term isOutputSignal]} {
            set gate [$term getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is not clocked through a clock gate"
    }
    dict set macro_gates [$inst getName] [list $gate [[$gate findITerm CLK] getNet]]
    [$gate findITerm CLK] disconnect
}

# Build the trees
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 25

# Clock leaves of the registers that drive a macro's inputs, through buffers and inverters
proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}
proc pin_register_leaves {macro} {
    set leaves {}
    foreach register [pin_registers $macro] {
        dict incr leaves [[[$register findITerm CLK] getNet] getName]
    }
    return $leaves
}
proc pin_registers {macro} {
    set registers {}
    foreach term [$macro getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] eq "clk" || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver [driver_term $net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                lappend registers $inst
                break
            }
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs $input
                }
            }
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    return [lsort -unique $registers]
}

# The net at the top of a clock net's buffer chain: a port's or a clock gate's output
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_term $net]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "cts: no root above [$net getName]"
}

# Hang each macro gate on the tree above its pin registers' leaf
# The gate's input joins the net that feeds the leaf buffer's parent, as A0's macro buffer does, and the
# gate is sized up to drive the macro pin from where the placer left it, beside its enable logic.
set macro_gate_levels 2
set macro_gate_master ICGx3_ASAP7_75t_L
dict for {name entry} $macro_gates {
    lassign $entry gate wrapper_net
    set leaves [pin_register_leaves [$block findInst $name]]
    if {![dict size $leaves]} {
        error "cts: no pin registers found for $name"
    }
    set net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
    for {set level 0} {$level < $macro_gate_levels} {incr level} {
        set driver [driver_term $net]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    # The new source must lie in the wrapper clock's own tree, behind the same gates
    if {[tree_root $net] ne [tree_root $wrapper_net]} {
        error "cts: $name: [$net getName] lies under [tree_root $net], the wrapper clock under [tree_root $wrapper_net]"
    }
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
    [$gate findITerm CLK] connect $net
    puts "cts: $name gated by [$gate getName] ($macro_gate_master) from [$net getName], [dict size $leaves] pin register leaves, wrapper clock [$wrapper_net getName]"
}
global_connect
detailed_placement

# Time with the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
estimate_parasitics -placement

# Raise each macro gate until the macro leads its pin registers
# Hung two levels above the leaf, the gate's own delay can still clock the macro after its earliest pin
# register, which takes the macro inputs' 50 ps of hold. Each round times the tree as placed and moves each
# lagging gate's input one buffer up its own tree. The lead is judged at SS on placement estimates with a
# margin of 25 ps: on the first routed layout one macro that led by 7 ps here lagged by 18 ps at FF.
proc clock_arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "cts: no clock arrival at $pin"
    }
    return $value
}
set macro_gate_lead 25.0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set raised 0
    dict for {name entry} $macro_gates {
        lassign $entry gate wrapper_net
        set earliest [tcl::mathfunc::min {*}[lmap register [pin_registers [$block findInst $name]] \
                                                 {clock_arrival "[$register getName]/CLK"}]]
        set lead [expr {$earliest - [clock_arrival "$name/clk"]}]
        set net [[$gate findITerm CLK] getNet]
        puts [format "cts: round %d, %s leads its pin registers by %.1f ps from %s" $round $name $lead [$net getName]]
        if {$lead >= $macro_gate_lead} continue
        set driver [driver_term $net]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} continue
        set up [[[$driver getInst] findITerm A] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $up
        incr raised
    }
    if {!$raised} break
}
dict for {name entry} $macro_gates {
    lassign $entry gate wrapper_net
    set net [[$gate findITerm CLK] getNet]
    if {[tree_root $net] ne [tree_root $wrapper_net]} {
        error "cts: $name: [$net getName] lies under [tree_root $net], the wrapper clock under [tree_root $wrapper_net]"
    }
    puts "cts: $name gated from [$net getName]"
}
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 30 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {fanout cap slew}

# Repair setup and hold at both corners
repair_timing -setup -hold -hold_margin 5 -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_design_area

write_db $out/cts_func.odb
