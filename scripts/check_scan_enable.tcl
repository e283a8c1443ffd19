# Scan-enable structure of the routed design
# Every scan flop's SE pin must follow the scan_en port through buffers and an even number of inverters, or be
# tied low, so that scan_en at 0 holds every SE at 0 and the false path to the SI pins in functional mode is true.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Apply a bad edit for the fault demonstration
# With CHECK_FAULT set, one scan flop's SE is moved onto the net of test_mode, which the check must report.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    foreach inst [$block getInsts] {
        if {[string match "SDFH*" [[$inst getMaster] getName]]} {
            set term [$inst findITerm SE]
            odb::dbITerm_disconnect $term
            odb::dbITerm_connect $term [[$block findBTerm test_mode] getNet]
            puts "fault: SE of [$inst getName] moved to test_mode"
            break
        }
    }
}

# Trace one SE pin back to its source
# Returns {kind inversions buffers}, where kind is port, tie_low, tie_high or other.
proc trace_source {net} {
    set inversions 0
    set buffers 0
    while {1} {
        if {$net eq "NULL" || $net eq ""} {
            return [list open $inversions $buffers]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list "port:[$bterm getName]" $inversions $buffers]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list undriven $inversions $buffers]
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match "TIELO*" $name]} {
            return [list tie_low $inversions $buffers]
        }
        if {[string match "TIEHI*" $name]} {
            return [list tie_high $inversions $buffers]
        }
        if {[string match "BUF*" $name] || [string match "HB*" $name]} {
            incr buffers
        } elseif {[string match "INV*" $name]} {
            incr inversions
            incr buffers
        } else {
            return [list "cell:$name" $inversions $buffers]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Check every scan flop
set flops 0
set from_port 0
set tied_low 0
set depth_max 0
set bad {}
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    lassign [trace_source [[$inst findITerm SE] getNet]] kind inversions buffers
    set even [expr {$inversions % 2 == 0}]
    if {$kind eq "port:scan_en" && $even} {
        incr from_port
        set depth_max [expr {max($depth_max, $buffers)}]
    } elseif {($kind eq "tie_low" && $even) || ($kind eq "tie_high" && !$even)} {
        incr tied_low
    } else {
        lappend bad "[$inst getName] $kind inversions $inversions"
    }
}

# Report
puts "scan flops: $flops, SE from scan_en: $from_port (at most $depth_max buffers deep), SE tied low: $tied_low"
foreach line [lrange $bad 0 19] {
    puts "bad SE source: $line"
}
if {$flops == 0} {
    puts "check scan_enable: FAIL (no scan flop found)"
    exit 1
}
if {[llength $bad] > 0} {
    puts "check scan_enable: FAIL ([llength $bad] scan flops with another SE source)"
    exit 1
}
puts "check scan_enable: PASS"
