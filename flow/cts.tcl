# Clock tree and timing repair

set corners {slow fast}
source $::env(ROOT)/flow/setup.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
read_sdc $::env(ROOT)/constraints/func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the 14 macros on a tree of their own. They are hung on the register tree after
# it is built instead.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [$term getNet]
    $term disconnect
}

# Build the trees
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 25

# Give each SRAM clock pin a buffer of its own beside its pin registers' leaf buffer
# The wrapper's read data register sits beside the pins. The new buffer copies the leaf buffer's parent and
# shares its input, so the macro is clocked one buffer delay, about 40 ps, before the registers, which gives the
# macro inputs their 50 ps of hold. Hanging the pin on the parent's output instead loaded the other leaf buffers
# there and made about 300 registers up to 50 ps late.
dict for {name net} $macro_clocks {
    set prefix [string range $name 0 [string last . $name]]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict incr leaves [[$clock_pin getNet] getName]
    }
    if {![dict size $leaves]} {
        error "cts: no pin registers found for $name"
    }
    set leaf_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
    set leaf_buffer ""
    foreach term [$leaf_net getITerms] {
        if {[$term isOutputSignal]} {
            set leaf_buffer [$term getInst]
        }
    }
    set parent_net [[$leaf_buffer findITerm A] getNet]
    set parent_buffer ""
    foreach term [$parent_net getITerms] {
        if {[$term isOutputSignal]} {
            set parent_buffer [$term getInst]
        }
    }
    if {$parent_buffer eq ""} {
        error "cts: no parent buffer above [$leaf_net getName] for $name"
    }
    set source_net [[$parent_buffer findITerm A] getNet]
    set tag [string map {\\ "" . _ [ _ ] _} $name]
    set buffer [odb::dbInst_create $block [$parent_buffer getMaster] clkbuf_macro_$tag]
    set macro_net [odb::dbNet_create $block clknet_macro_$tag]
    $macro_net setSigType CLOCK
    lassign [$parent_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $macro_net
    [[$block findInst $name] findITerm clk] connect $macro_net
    puts "cts: $name clocked from [$source_net getName] through [$buffer getName] ([[$parent_buffer getMaster] getName])"
}
global_connect
detailed_placement

# Time with the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 30 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {fanout cap slew}

# Repair setup and hold at both corners, with the tie net held at 0 and as built
# The timer carries the tie cell's 1 into the insertion comparators. Each value of the tie bit makes other
# comparator gates live, and B0 ties the net low by metal alone, so both must meet timing here. The second
# pass neither removes buffers, sizes down nor rebuilds logic: it no longer sees the code-phase compare and
# took back about 100 ps of the first pass's work there.
set tie_pin [get_pins u_tie_bit.u_cell/H]
set_case_analysis 0 $tie_pin
repair_timing -setup -hold -hold_margin 5 -repair_tns 100
unset_case_analysis $tie_pin
repair_timing -setup -hold -hold_margin 5 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_size_down
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "tie net held at 0:"
set_case_analysis 0 $tie_pin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -to [get_pins u_detector.list.*/D] -digits 1
unset_case_analysis $tie_pin
puts "tie net as built:"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_design_area

write_db $out/cts_func.odb
