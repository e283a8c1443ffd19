# Clock lead of each SRAM over its pin registers, and the slack at its input pins
# For each macro: the clock arrival at its clock pin, the earliest and latest arrivals at the registers that
# drive its inputs (through buffers and inverters), the lead (earliest register arrival less the macro's),
# and the worst setup and hold slack at its input pins, at the corner that CORNER names (slow or fast),
# with parasitics extracted from CHECK_DB, in ps. Registers are found through buffers and inverters only;
# a macro whose inputs all come through other logic shows 'none'. An analysis: it prints, and fails only
# when it can't run.

set corners [list $::env(CORNER)]
source $::env(ROOT)/flow/setup.tcl
read_db $::env(CHECK_DB)
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$::env(ROOT)/constraints/func.sdc"}]
set_propagated_clock [all_clocks]
source $::platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
set block [ord::get_db_block]

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc arrival {pin_name} {
    set pin [get_pins $pin_name]
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "lead: no clock arrival at $pin_name"
    }
    return $value
}

proc slack_of {pins kind} {
    set worst ""
    foreach pin $pins {
        set value [get_property [get_pins $pin] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
        if {$value eq "" || $value eq "INF"} continue
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

puts [format "%-34s %8s %8s %8s %8s %9s %9s" macro clock reg_min reg_max lead setup hold]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set macro_arrival [arrival "$name/clk"]
    set register_arrivals {}
    set input_pins {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] eq "clk" || [$term getNet] eq "NULL"} continue
        lappend input_pins "$name/[[$term getMTerm] getName]"
        set net [$term getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver [driver_term $net]
            if {$driver eq ""} break
            set cell [$driver getInst]
            set clock_pin [$cell findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                lappend register_arrivals [arrival "[$cell getName]/CLK"]
                break
            }
            set inputs {}
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs $input
                }
            }
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    if {![llength $register_arrivals]} {
        puts [format "%-34s %8.1f %8s %8s %8s %9s %9s" [string map {\\ ""} $name] $macro_arrival none none none \
                  [slack_of $input_pins max] [slack_of $input_pins min]]
        continue
    }
    set low [tcl::mathfunc::min {*}$register_arrivals]
    set high [tcl::mathfunc::max {*}$register_arrivals]
    puts [format "%-34s %8.1f %8.1f %8.1f %8.1f %9s %9s" [string map {\\ ""} $name] $macro_arrival $low $high \
              [expr {$low - $macro_arrival}] [slack_of $input_pins max] [slack_of $input_pins min]]
}
