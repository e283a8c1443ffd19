# Spare-cell ECO procedures

# Spare cells are named spare_GROUP_KIND_INDEX, with their inputs on the group's tie-low net. The ECO scripts set
# eco_name for their messages and net names, and fill touched with every net whose pins change.
set used {}
set touched {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "$::eco_name: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$::eco_name: $inst_name/$pin is not connected"
    }
    return $net
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {hypot($ix - $x, $iy - $y)}]
}

# Take the nearest unused spare cell of a kind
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
        error "$::eco_name: no spare $kind left"
    }
    dict set ::used [$best getName] 1
    puts [format "%s: %s for %s, %.1f um from the anchor" $::eco_name [$best getName] $kind [expr {$best_distance / 1000.0}]]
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
    set net [odb::dbNet_create [ord::get_db_block] ${::eco_name}_$name]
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

# Find the core reset
# It leaves the synchronizer's test-mode bypass, which synthesis builds either as a NAND2 and an AND2 after the
# second stage (the reset itself) or as one AO21 (its complement, inverted here by a spare cell).
proc core_reset {x y} {
    set stage_n [pin_net {u_core_reset.second_stage$_DFF_P_} QN]
    set reset NULL
    foreach term [$stage_n getITerms] {
        if {![$term isInputSignal]} continue
        set first [$term getInst]
        set master [[$first getMaster] getName]
        set first_out [[$first findITerm Y] getNet]
        if {[string match NAND2* $master]} {
            foreach next [$first_out getITerms] {
                if {[$next isInputSignal] && [string match AND2* [[[$next getInst] getMaster] getName]]} {
                    set reset [[[$next getInst] findITerm Y] getNet]
                }
            }
        } elseif {[string match AO21* $master] && [[$term getMTerm] getName] eq "A1"} {
            set reset [gate invx1 reset [list A $first_out] $x $y]
        }
    }
    if {$reset eq "NULL"} {
        error "$::eco_name: no core reset net after the synchronizer's bypass"
    }
    puts "$::eco_name: core reset [$reset getName]"
    return $reset
}

# Return the nets that inverters make of a net
proc inverted_nets {net} {
    set nets {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match INV* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $nets
}

# Find, within two levels of a net's driver, an OA21 or OA211 whose A1 and A2 are the given busy flags
proc busy_gate {net busy} {
    set level [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next_level {}
        foreach candidate $level {
            foreach term [$candidate getITerms] {
                if {![$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[string match OA21x* $master] || [string match OA211x* $master]} {
                    set inputs [list [[$inst findITerm A1] getNet] [[$inst findITerm A2] getNet]]
                    set found 0
                    foreach flag_nets $busy {
                        foreach flag_net $flag_nets {
                            if {[lsearch -exact $inputs $flag_net] >= 0} {
                                incr found
                                break
                            }
                        }
                    }
                    if {$found == 2} {
                        return $inst
                    }
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                        lappend next_level [$input getNet]
                    }
                }
            }
        }
        set level $next_level
    }
    return NULL
}

# Clear a register with the list when a satellite starts: D becomes D & ~det_satellite_start
proc clear_at_start {flop_name} {
    set start_n [pin_net {u_search_control.det_satellite_start$_DFF_P_} QN]
    set flop [find_inst $flop_name]
    lassign [$flop getLocation] x y
    set data [pin_net $flop_name D]
    set label [string map {. _} [lindex [split $flop_name \$] 0]]
    set kept_n [gate nand2x1 ${label}_kept_n [list A $data B $start_n] $x $y]
    set kept [gate invx1 ${label}_kept [list A $kept_n] $x $y]
    move_pin $flop D $kept
    puts "$::eco_name: $flop_name cleared at a satellite's start"
}

# Decode a STATUS write with bit 3 set, and return its complement
# The register map's decode of address bits 7 to 2 is reused where synthesis left it as two gates, else built.
proc status_clear_n {x y} {
    set valid_n [pin_net {u_register_bridge.access_valid$_DFF_P_} QN]
    set write_n [pin_net {u_register_bridge.held_write$_DFFE_PP_} QN]
    set data3_n [pin_net {u_register_bridge.held_write_data[3]$_DFFE_PP_} QN]
    for {set bit 0} {$bit < 8} {incr bit} {
        set address_n($bit) [pin_net "u_register_bridge.held_address\[$bit\]\$_DFFE_PP_" QN]
    }
    set upper [existing_gate [list $address_n(4) $address_n(5) $address_n(6) $address_n(7)]]
    set low [existing_gate [list $address_n(2) $address_n(3)]]
    if {[llength $upper] && [llength $low]} {
        set upper [lindex $upper 0]
        set low [lindex $low 0]
    } else {
        set upper_low_n [gate nand2x1 upper_low_n [list A $address_n(4) B $address_n(5)] $x $y]
        set upper_high_n [gate nand2x1 upper_high_n [list A $address_n(6) B $address_n(7)] $x $y]
        set upper [gate nor2x1 upper [list A $upper_low_n B $upper_high_n] $x $y]
        set low_n [gate nand2x1 low_n [list A $address_n(2) B $address_n(3)] $x $y]
        set low [gate invx1 low [list A $low_n] $x $y]
    }
    puts "$::eco_name: address bits 7 to 4 zero on [$upper getName], bits 3 and 2 zero on [$low getName]"

    set address1 [gate invx1 address1 [list A $address_n(1)] $x $y]
    set not_status_high [gate nand2x1 not_status_high [list A $upper B $low] $x $y]
    set not_status_low [gate nand2x1 not_status_low [list A $address_n(0) B $address1] $x $y]
    set status [gate nor2x1 status [list A $not_status_high B $not_status_low] $x $y]
    set status_n [gate invx1 status_n [list A $status] $x $y]
    set write_access [gate nor2x1 write_access [list A $valid_n B $write_n] $x $y]
    set status_bit3 [gate nor2x1 status_bit3 [list A $data3_n B $status_n] $x $y]
    set clear_n [gate nand2x1 clear_n [list A $write_access B $status_bit3] $x $y]
    return [list $clear_n $status_n $valid_n]
}

# Build the overrun flag's next state from the trigger register's output
# next = ~reset & (trigger & busy | flag & ~clear), so a set wins over a clear. The trigger register's output
# meets the busy flags in the cycle in which the capture accepts or ignores the trigger.
proc overrun_next {flag_n clear_n reset x y} {
    set capture_busy_n [pin_net {u_capture.capture_busy$_DFFE_PP_} QN]
    set search_busy_n [pin_net {u_search_control.search_busy$_DFFE_PP_} QN]
    set trigger_n [pin_net {u_control_registers.trigger$_DFF_P_} QN]
    set busy [gate nand2x1 busy [list A $capture_busy_n B $search_busy_n] $x $y]
    set trigger [gate invx1 trigger [list A $trigger_n] $x $y]
    set set_n [gate nand2x1 set_n [list A $trigger B $busy] $x $y]
    set flag [gate invx1 flag [list A $flag_n] $x $y]
    set hold_n [gate nand2x1 hold_n [list A $flag B $clear_n] $x $y]
    set next [gate aoi22x1 next [list A1 $set_n A2 $hold_n B1 $reset B2 $reset] $x $y]
    return [list $next $flag]
}

# Take the wires off every net whose pins changed, and route them above the unchanged base layers
proc route_touched {out} {
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$::eco_name: [dict size $::touched] nets to route"
    global_route -end_incremental -congestion_report_file $out/congestion_$::eco_name.rpt
    detailed_route -output_drc $out/${::eco_name}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set violations [detailed_route_num_drvs]
    puts "$::eco_name: $violations router violations"
    global_connect
    return $violations
}
