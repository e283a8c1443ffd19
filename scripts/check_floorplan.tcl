# Floorplan and scan targets of a placed design

source $::env(ROOT)/flow/setup.tcl
set stage [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$::env(ROOT)/build/place"}]
source [file join [file dirname $stage] floorplan plan.tcl]
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$stage/place.odb"}]
set block [ord::get_db_block]
set failures 0

# Read the revision's targets
# A revision with an outline or place script of its own names a targets file in CHECK_TARGETS; without one
# the targets are A0's, which B0, C0 and D0 keep.
set target_utilization 0.53
set target_place_script flow/place.tcl
if {[info exists ::env(CHECK_TARGETS)]} {
    source $::env(CHECK_TARGETS)
}

proc verdict {name ok detail} {
    puts "check $name: [expr {$ok ? "PASS" : "FAIL"}] $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Outline and starting utilization
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - 1.3) < 0.01 && $core_width > $core_height}] \
    "core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f $aspect]"
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
verdict utilization [expr {abs($floorplan_utilization - $target_utilization) < 0.005}] \
    "starting utilization [format %.1f [expr {100 * $floorplan_utilization}]]% (target [format %.1f [expr {100 * $target_utilization}]]%),\
    placed cells [format %.0f $placed_area] um2 in [format %.0f $row_area] um2 of rows ([format %.1f [expr {100 * $placed_area / $row_area}]]%)"

# Macros by role, orientation and keep-out
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 14}] "[llength $macros] macros"
set expected_orient {}
foreach place $floorplan_macros {
    lassign $place role index x y orientation
    dict set expected_orient [format "%.3f %.3f" $x $y] $orientation
}
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set key [format "%.3f %.3f" [microns $x] [microns $y]]
    if {![dict exists $expected_orient $key] || [dict get $expected_orient $key] ne [$inst getOrient]} {
        lappend bad "[$inst getName] [$inst getOrient] at $key"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
}
verdict macro_places [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "every macro at its planned place and orientation, unrotated"}]

set halo [ord::microns_to_dbu [expr {$floorplan_halo - 0.01}]]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside a ${floorplan_halo} um macro halo"

# Pin sides
set die [$block getDieArea]
set sides {
    sample_* west time_* west fwd_* east result_* east reg_* south clk_* south rst_* south
    scan_* south test_mode south
}
set misplaced {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    set side ""
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    }
    set wanted ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {$wanted eq "" || $side ne $wanted} {
        lappend misplaced "$name on '$side', wanted '$wanted'"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "every signal port on its side"}]

# Scan chains
proc clock_root {net} {
    foreach term [$net getBTerms] {
        return [$term getName]
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_root [$input getNet]]
            }
        }
    }
    return ""
}

proc scan_loads {net} {
    # Scan inputs on the net, looking through port, repair and hold buffers and inverters
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $found
}

proc reaches {net port} {
    # True when the net drives the port, directly or through buffers
    foreach term [$net getBTerms] {
        if {[$term getName] eq $port} {
            return 1
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [reaches [$output getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

set chained {}
set lengths {}
set chain_faults {}
for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set end "scan_out\[$index\]"
    set length 0
    set clocks {}
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            if {![reaches $net $end]} {
                lappend chain_faults "chain $index breaks at [$net getName]"
            }
            break
        }
        if {[llength $loads] > 1} {
            lappend chain_faults "chain $index forks at [$net getName]"
        }
        set inst [lindex $loads 0]
        if {[dict exists $chained [$inst getName]]} {
            lappend chain_faults "chain $index meets [$inst getName] twice"
            break
        }
        dict incr chained [$inst getName]
        lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
        set net [[$inst findITerm QN] getNet]
        incr length
    }
    if {[llength [lsort -unique $clocks]] != 1} {
        lappend chain_faults "chain $index mixes clocks [lsort -unique $clocks]"
    }
    lappend lengths [list $index [lindex $clocks 0] $length]
}
set unchained 0
set spare_chained 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set spare [string match spare_* $name]
    if {$spare && [dict exists $chained $name]} {
        incr spare_chained
    } elseif {!$spare && ![dict exists $chained $name]} {
        incr unchained
    }
}
set core_lengths [lmap entry $lengths {expr {[lindex $entry 1] eq "clk_core" ? [lindex $entry 2] : [continue]}}]
set balanced [expr {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0 && $spare_chained == 0 && $balanced}] \
    "lengths [join [lmap entry $lengths {format %s:%s:%s {*}$entry}] " "], $unchained flops unchained, $spare_chained spare flops chained [join $chain_faults "; "]"

# Spare groups
set groups {}
set spare_area 0.0
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$inst getName]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^spare_(\d+)_} $name -> group]} {
        set spare_area [expr {$spare_area + $area}]
        lassign [$inst getLocation] x y
        dict lappend groups $group [list $x $y [$master getName]]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set flopless 0
set centers {}
dict for {group members} $groups {
    if {[llength [lsearch -all -glob $members "* SDFHx1_*"]] < 4} {
        incr flopless
    }
    set x [tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]
    set y [tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]
    lappend centers [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
set share [expr {100.0 * $spare_area / $cell_area}]
set farthest 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest 1e12
    foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    set farthest [expr {max($farthest, $nearest)}]
}
set farthest [microns [expr {int($farthest)}]]
verdict spares [expr {$share >= 3.0 && $farthest <= 30.0 && $flopless == 0 && [dict size $groups] > 0}] \
    "[dict size $groups] groups, [format %.2f $share]% of cell area, farthest cell [format %.1f $farthest] um, $flopless groups without four scan flops"

# Vt mix
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$slvt_share <= 35.0}] "[format %.1f $slvt_share]% SLVT cells"

# Routing layers of the flow
set settings [read [open $::env(ROOT)/$target_place_script]]
verdict routing_layers [regexp {set_routing_layers -signal M2-M7 -clock M5-M7} $settings] \
    "$target_place_script: signals on M2 to M7 (M1 for pin access), clocks on M5 to M7, supplies on M8 and M9 above"

puts "check summary: $failures failed"
if {$failures} {
    exit 1
}
