# SRAM clock gates of revision C0
# Every SRAM clock pin must be driven by its own wrapper's macro clock gate and by nothing else, that gate's
# clock input must reach the wrapper's clock through buffers alone (behind the same group gate, if any), its
# test enable must follow scan_en through buffers and an even number of inverters, and its enable must be
# driven by logic. Every read-data register of a wrapper must be clocked through the wrapper's data gate.
# CHECK_DB names the database. With CHECK_FAULT set, one macro's clock pin is moved ahead of its gate, which
# the check must report.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Walk up buffers and inverters; returns {net inversions}, the first net not driven by one
proc buffer_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list NULL $inversions]
        }
        set driver [driver_term $net]
        if {$driver eq ""} {
            return [list $net $inversions]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match "INV*" $master]} {
            incr inversions
        } elseif {![string match "BUF*" $master] && ![string match "HB*" $master]} {
            return [list $net $inversions]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "check: no end above [$net getName]"
}

# Prefix match without glob characters, since instance names hold brackets
proc has_prefix {text prefix} {
    return [string equal -length [string length $prefix] $prefix $text]
}

proc net_name {net} {
    if {$net eq "NULL"} {
        return "(none)"
    }
    return [$net getName]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Apply a bad edit for the fault demonstration: the first macro is clocked from its gate's input
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    set macro [lindex $macros 0]
    set gate [[driver_term [[$macro findITerm clk] getNet]] getInst]
    set source [[$gate findITerm CLK] getNet]
    [$macro findITerm clk] disconnect
    [$macro findITerm clk] connect $source
    puts "fault: clock pin of [$macro getName] moved to [$source getName], ahead of [$gate getName]"
}

set bad {}
set checked 0
set data_flops 0
foreach macro $macros {
    set name [$macro getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set clock_net [[$macro findITerm clk] getNet]
    set driver [driver_term $clock_net]
    if {$driver eq ""} {
        lappend bad "$name: clock pin not driven by a cell"
        continue
    }
    set gate [$driver getInst]
    if {![string match "ICG*" [[$gate getMaster] getName]] || ![has_prefix [$gate getName] "$wrapper.u_macro_clock_gate"]} {
        lappend bad "$name: clock pin driven by [$gate getName] ([[$gate getMaster] getName]), not by $wrapper's macro clock gate"
        continue
    }
    set loads [expr {[llength [$clock_net getITerms]] - 1 + [llength [$clock_net getBTerms]]}]
    if {$loads != 1} {
        lappend bad "$name: the macro gate's output [net_name $clock_net] has $loads loads"
    }
    # The gate's clock input reaches a port or another gate through buffers alone
    lassign [buffer_root [[$gate findITerm CLK] getNet]] root inversions
    if {$root eq "NULL" || $inversions != 0} {
        lappend bad "$name: gate clock input reaches [net_name $root] with $inversions inversions"
        continue
    }
    # The wrapper's read-data registers share the gate's clock root, through their data gate
    set data_gate ""
    foreach inst [$block getInsts] {
        if {![has_prefix [$inst getName] "$wrapper.read_data"]} continue
        lassign [buffer_root [[$inst findITerm CLK] getNet]] data_root data_inversions
        set root_driver [driver_term $data_root]
        if {$root_driver eq "" || ![has_prefix [[$root_driver getInst] getName] "$wrapper.u_data_clock_gate"]} {
            lappend bad "$name: read-data register [$inst getName] is clocked from [net_name $data_root], not through the data gate"
            continue
        }
        set data_gate [$root_driver getInst]
        incr data_flops
    }
    if {$data_gate eq ""} {
        lappend bad "$name: no read-data register clocked through $wrapper's data gate"
        continue
    }
    lassign [buffer_root [[$data_gate findITerm CLK] getNet]] data_gate_root data_gate_inversions
    if {[net_name $data_gate_root] ne [net_name $root] || $data_gate_inversions != 0} {
        lappend bad "$name: macro gate under [net_name $root], data gate under [net_name $data_gate_root]"
    }
    # Test enables follow scan_en; enables are driven by logic
    foreach one [list $gate $data_gate] {
        lassign [buffer_root [[$one findITerm SE] getNet]] se_root se_inversions
        set from_port 0
        if {$se_root ne "NULL"} {
            foreach bterm [$se_root getBTerms] {
                if {[$bterm getName] eq "scan_en"} {
                    set from_port 1
                }
            }
        }
        if {!$from_port || $se_inversions % 2} {
            lappend bad "$name: test enable of [$one getName] comes from [net_name $se_root] with $se_inversions inversions"
        }
        set enable_driver [driver_term [[$one findITerm ENA] getNet]]
        if {$enable_driver eq "" || [string match "TIE*" [[[$enable_driver getInst] getMaster] getName]]} {
            lappend bad "$name: enable of [$one getName] is not driven by logic"
        }
    }
    incr checked
    puts "gate: $name through [$gate getName] ([[$gate getMaster] getName]) under [net_name $root]"
}

foreach line $bad {
    puts "bad: $line"
}
set count [llength $macros]
if {$count != 14 || [llength $bad] || $checked != $count} {
    puts "check sram gates: FAIL, $checked of $count SRAM clock pins reached through their own gates, [llength $bad] faults"
    exit 1
}
puts "check sram gates: PASS, $checked of $count SRAM clock pins reached through their own gates; $data_flops read-data registers through their data gates; test enables from scan_en"
