# Scan chain stitching by location
# Flops are sorted into chains of one clock each: clk_reg's flops form chain 15, and clk_core's flops are cut
# into 15 chains of equal length by x, each ordered by y in alternate directions. SDFHx1 has only QN, so each
# flop inverts the shifted data.

set block [ord::get_db_block]
set chain_count 16

proc clock_root {net} {
    # Follow the clock net back through clock gates to its port
    foreach term [$net getBTerms] {
        return [$term getName]
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm A]
        }
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            return ""
        }
        return [clock_root [$clock_pin getNet]]
    }
    return ""
}

# Gather flops by clock
set by_clock [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {![dict exists $by_clock $root]} {
        error "scan: [$inst getName] has clock root '$root'"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $root [list $inst $x $y]
}

# Cut clk_core into columns of equal length
set core_flops [lsort -integer -index 1 [dict get $by_clock clk_core]]
set core_chains [expr {$chain_count - 1}]
set base [expr {[llength $core_flops] / $core_chains}]
set extra [expr {[llength $core_flops] % $core_chains}]
set chains {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set column [lrange $core_flops $first [expr {$first + $length - 1}]]
    incr first $length
    set order [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
    lappend chains [list clk_core [lsort -integer -index 2 $order $column]]
}
lappend chains [list clk_reg [lsort -integer -index 2 [dict get $by_clock clk_reg]]]

# Join each chain from scan_in to scan_out
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry clock members
    set previous [$block findNet "scan_in\[$index\]"]
    if {$previous eq "NULL"} {
        error "scan: no net scan_in\[$index\]"
    }
    foreach member $members {
        set inst [lindex $member 0]
        odb::dbITerm_connect [$inst findITerm SI] $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            odb::dbITerm_connect $output $previous
        }
        puts $report "$index $clock [$inst getName]"
    }

    # Move the scan_out port from its tie-off to the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach term [$old_net getITerms] {
            if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$term getInst]
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan: chain $index on $clock, [llength $members] flops"
    incr index
}
close $report
