# Clock arrivals at the registers of the routed design
# Prints the spread of clk_core arrivals at register clock pins at one corner, with and without the 5% derates,
# and the earliest and latest registers with their leaf buffer, depth and place.

set corners [list $::env(CORNER)]
source $::env(ROOT)/flow/setup.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
set block [ord::get_db_block]

# Count buffers from the clock port to one pin
proc clock_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} break
        incr depth
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $depth
}

# Collect register arrivals on the core clock
proc arrivals {} {
    set rows {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_sequential]} continue
        if {[string match "ICG*" [get_property $cell ref_name]]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        set names {}
        foreach clock [get_property $pin clocks] {
            lappend names [get_name $clock]
        }
        if {[lsearch $names clk_core] < 0} continue
        lappend rows [list [get_full_name $cell] $early $late]
    }
    return $rows
}

proc spread {rows} {
    set early [lsort -real -index 1 $rows]
    set late [lsort -real -index 2 $rows]
    return [list [lindex $early 0] [lindex $late end] [expr {[lindex $late end 2] - [lindex $early 0 1]}] $early $late]
}

# Arrivals with the derates of the mode
set derated [arrivals]
lassign [spread $derated] first last skew_derated early late
puts [format "clock arrivals %s: %d registers of clk_core" $::env(CORNER) [llength $derated]]
puts [format "derated: earliest %.1f ps, latest %.1f ps, spread %.1f ps" [lindex $first 1] [lindex $last 2] $skew_derated]

# Arrivals without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [arrivals]
lassign [spread $plain] first last skew_plain early late
puts [format "no derate: earliest %.1f ps, latest %.1f ps, spread %.1f ps" [lindex $first 1] [lindex $last 2] $skew_plain]

# Name the extremes
proc describe {row} {
    set inst [[ord::get_db_block] findInst [lindex $row 0]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    return [format "%-60s %7.1f ps  depth %d  leaf %s  at (%.1f, %.1f)" [lindex $row 0] [lindex $row 1] \
        [clock_depth $inst] $leaf [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "earliest registers:"
foreach row [lrange $early 0 4] {
    puts "  [describe $row]"
}
puts "latest registers:"
foreach row [lrange $late end-4 end] {
    puts "  [describe [list [lindex $row 0] [lindex $row 2]]]"
}

# Histogram of plain arrivals in 5 ps bins
set bins {}
foreach row $plain {
    dict incr bins [expr {int([lindex $row 1] / 5) * 5}]
}
puts "arrival histogram (5 ps bins, no derate):"
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %4d ps %6d" $bin [dict get $bins $bin]]
}

# Group the registers by what lies above their leaf buffer
# A branch is gated when a clock gate lies between it and the port, and shares its parent with an SRAM when the
# net that drives its leaf buffer also reaches an SRAM clock pin.
proc branch_kind {inst} {
    set kind free
    set net [[$inst findITerm CLK] getNet]
    set level 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
            if {$level == 1 && [[[$term getInst] getMaster] isBlock]} {
                set kind sram_parent
            }
        }
        if {$driver eq ""} break
        if {[string match "ICG*" [[$driver getMaster] getName]]} {
            return gated
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
        incr level
    }
    return $kind
}
set groups {}
foreach row $plain {
    set kind [branch_kind [$block findInst [lindex $row 0]]]
    dict lappend groups $kind [lindex $row 1]
}
puts "arrivals by branch (no derate):"
foreach kind [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $kind]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "  %-12s %6d registers, %.1f to %.1f ps, mean %.1f ps" $kind [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}
