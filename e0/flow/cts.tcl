# Revision E0: clock tree with gated SRAM clocks, and timing repair
# C0's stage (c0/flow/cts.tcl) without the buffer between the clock port and the tree's root, which only put
# C0's insertion on A0's: E0 is not a drop-in, and its tree is planned at 300 ps of insertion.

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

# Strengthen the gates at the roots of the gated groups
# The FFT group's gate and the detector's drive the roots of trees of 6,836 and 2,597 registers, and the
# SRAM gates hang below the first. Synthesis gives each an ICGx1; an ICGx4 there makes the whole group
# earlier (runs/c0_drop_in.rst, tree trials).
set group_gate_master ICGx4_ASAP7_75t_L
foreach name {u_fft_clock_gate.u_cell u_detector_clock_gate.u_cell} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts: no clock gate $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $group_gate_master]
}

# Build the trees
# BUFx4 is left out of the tree: as the leaf that drives the group gates and at the register leaves it cost
# 55 to 65 ps a stage, and E0's trees came out at 388 to 404 ps with it against 325 to 334 ps without
# (runs/e0_layout.rst, tree trials).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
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

# Hang each macro gate on the tree above its pin registers' leaf, through a buffer of its own
# As A0's macro buffer, the new buffer shares the input of the leaf buffer's parent and stands at the
# parent's place, so that the tree net sees one more buffer input beside a sink that it already has. The
# gate stays where the placer left it, beside its enable logic and the macro, sized up to drive the macro
# pin, and the buffer drives the wire to it. Hung directly on the tree, the 14 gates' inputs and their
# wires loaded the upper nets of the FFT group's tree and made its registers about 45 ps later.
set macro_gate_levels 2
set macro_gate_master ICGx3_ASAP7_75t_L
set macro_buffer_master BUFx4_ASAP7_75t_L
set macro_buffers {}
dict for {name entry} $macro_gates {
    lassign $entry gate wrapper_net
    set leaves [pin_register_leaves [$block findInst $name]]
    if {![dict size $leaves]} {
        error "cts: no pin registers found for $name"
    }
    set net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
    set anchor ""
    for {set level 0} {$level < $macro_gate_levels} {incr level} {
        set driver [driver_term $net]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
        set anchor [$driver getInst]
        set net [[$anchor findITerm A] getNet]
    }
    if {$anchor eq ""} {
        error "cts: $name: no tree buffer above [lindex $leaves 0]"
    }
    # The new source must lie in the wrapper clock's own tree, behind the same gates
    if {[tree_root $net] ne [tree_root $wrapper_net]} {
        error "cts: $name: [$net getName] lies under [tree_root $net], the wrapper clock under [tree_root $wrapper_net]"
    }
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
    set tag [string map {\\ "" . _ [ _ ] _} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer_master] clkbuf_macro_$tag]
    set gate_net [odb::dbNet_create $block clknet_macro_$tag]
    $gate_net setSigType CLOCK
    lassign [$anchor getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $gate_net
    [$gate findITerm CLK] connect $gate_net
    dict set macro_buffers $name $buffer
    puts "cts: $name gated by [$gate getName] ($macro_gate_master) through [$buffer getName] from [$net getName], [dict size $leaves] pin register leaves, wrapper clock [$wrapper_net getName]"
}
global_connect
detailed_placement

# Time with the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
estimate_parasitics -placement

# Raise each macro gate until the macro leads its pin registers
# Hung two levels above the leaf, the buffer and gate can still clock the macro after its earliest pin
# register, which takes the macro inputs' 50 ps of hold. Each round times the tree as placed and moves each
# lagging gate's buffer one level up its own tree, to the place of the tree buffer that it passes. The lead
# is judged at SS on placement estimates with a margin of 25 ps: on the first routed layout one macro that
# led by 7 ps here lagged by 18 ps at FF. A macro still short of it after six rounds is left to hold repair.
proc clock_arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "cts: no clock arrival at $pin"
    }
    return $value
}
set macro_gate_lead 25.0
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set raised 0
    dict for {name entry} $macro_gates {
        lassign $entry gate wrapper_net
        set buffer [dict get $macro_buffers $name]
        set earliest [tcl::mathfunc::min {*}[lmap register [pin_registers [$block findInst $name]] \
                                                 {clock_arrival "[$register getName]/CLK"}]]
        set lead [expr {$earliest - [clock_arrival "$name/clk"]}]
        set net [[$buffer findITerm A] getNet]
        puts [format "cts: round %d, %s leads its pin registers by %.1f ps from %s" $round $name $lead [$net getName]]
        if {$lead >= $macro_gate_lead} continue
        set driver [driver_term $net]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} continue
        set up [[[$driver getInst] findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $up
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        incr raised
    }
    if {!$raised} break
}
detailed_placement
dict for {name entry} $macro_gates {
    lassign $entry gate wrapper_net
    set net [[[dict get $macro_buffers $name] findITerm A] getNet]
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
