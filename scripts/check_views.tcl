# Flat port timing of the routed block at one corner

set corners {}
source $::env(ROOT)/flow/setup.tcl
set tag [string toupper $::env(CHECK_CORNER)]
set table $::env(CHECK_TABLE)

# Read the corner's libraries alone
foreach flavor $flavors {
    read_liberty $libdir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    foreach kind {AO INVBUF OA SIMPLE} {
        foreach file [glob $libdir/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_*.lib.gz] {
            read_liberty $file
        }
    }
}
foreach macro $macros {
    read_liberty $libdir/$macro.lib
}

# Extract the routed database afresh
puts "check views: reading $::env(CHECK_DB) at $tag"
read_db $::env(CHECK_DB)
load_parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Read the functional constraints without input drivers
# FUNC_SDC names a revision's own constraints (D0's); the default is A0's.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$::env(ROOT)/constraints/func.sdc"}]
set stream [open $func_sdc]
set text [read $stream]
close $stream
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {!$dropped} {
    error "check views: $func_sdc has no set_driving_cell line to drop"
}
set sdc [file rootname $table].sdc
set stream [open $sdc w]
puts $stream $text
close $stream
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Find each port's clock
# A port keeps the clock of its worst path. One without a timed path (a case-analysis input, or a chain
# end behind a false path) gets no figure.
proc port_clock {port direction} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        foreach path [find_timing_paths $option $port -path_delay $delay] {
            set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
            if {$clock ne "NULL" && $clock ne ""} {
                return [get_name $clock]
            }
        }
    }
    return ""
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set clock [port_clock $port input]
    if {$clock ne ""} {
        lappend inputs [list $port $clock]
    }
}
foreach port [all_outputs] {
    set clock [port_clock $port output]
    if {$clock ne ""} {
        lappend outputs [list $port $clock]
    }
}
puts "check views: [llength $inputs] timed inputs of [llength [all_inputs]], [llength $outputs] timed outputs of [llength [all_outputs]]"

# Write the least period of each clock
# The view's minimum_period counts uncertainty and derates, as flat timing does, and leaves out port paths.
set stream [open $table w]
puts $stream "# port figure edge clock ps"
foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    with_output_to_variable text [list report_clock_min_period -clocks $clock]
    if {![regexp {period_min = ([-0-9.]+)} $text -> period]} {
        error "check views: no least period of [get_name $clock] in '$text'"
    }
    foreach edge {rise fall} {
        puts $stream [format "%s minimum_period %s %s %.3f" $source $edge $source $period]
    }
}

# Launch and capture at the clock port's edge
# The view's checks and arcs count from the clock edge at the block's clock pin and carry no uncertainty.
foreach item $inputs {
    lassign $item port clock
    set_input_delay 0 -clock $clock $port
}
foreach item $outputs {
    lassign $item port clock
    set_output_delay 0 -clock $clock $port
}
set_clock_uncertainty 0 [all_clocks]

proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Write setup and hold of the inputs
# setup = period - setup slack and hold = - hold slack, with the data at the port at the clock edge.
# The resets reach only their synchronizers under a maximum delay that ignores clock latency, which no
# Liberty check can hold. They are listed with their slack against that bound, and the view must give them
# no arc.
set asynchronous {rst_core_n rst_reg_n}
foreach item $inputs {
    lassign $item port clock
    set name [get_full_name $port]
    set period [get_property [get_clocks $clock] period]
    if {$name in $asynchronous} {
        foreach edge {rise fall} {
            set path [worst_path -${edge}_from $port -path_delay max]
            puts $stream [format "%s asynchronous %s %s %.3f" $name $edge $clock [get_property $path slack]]
        }
        continue
    }
    foreach edge {rise fall} {
        set path [worst_path -${edge}_from $port -path_delay max]
        if {$path ne ""} {
            puts $stream [format "%s setup %s %s %.3f" $name $edge $clock [expr {$period - [get_property $path slack]}]]
        }
        set path [worst_path -${edge}_from $port -path_delay min]
        if {$path ne ""} {
            puts $stream [format "%s hold %s %s %.3f" $name $edge $clock [expr {-[get_property $path slack]}]]
        }
    }
}

# Drop the derates
# The view's delay arcs and clock tree figures carry no derate, since the top applies its own to the block's
# cell. Its checks keep the block's derates.
unset_timing_derate

# Write the clock tree's earliest and latest arrival at the registers and macros
foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    with_output_to_variable text [list report_clock_latency -clocks $clock -digits 3]
    set edge ""
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} continue
        if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
            dict set found $edge [list $early $late]
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $found $edge]} {
            error "check views: no $edge latency of [get_name $clock] in '$text'"
        }
        lassign [dict get $found $edge] early late
        puts $stream [format "%s clock_tree_min %s %s %.3f" $source $edge $source $early]
        puts $stream [format "%s clock_tree_max %s %s %.3f" $source $edge $source $late]
    }
}

# Write clock-to-output of the outputs
foreach item $outputs {
    lassign $item port clock
    set name [get_full_name $port]
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        set path [worst_path -${edge}_to $port -path_delay max]
        if {$path ne ""} {
            puts $stream [format "%s clock_to_output_max %s %s %.3f" $name $edge $clock [expr {$period - [get_property $path slack]}]]
        }
        set path [worst_path -${edge}_to $port -path_delay min]
        if {$path ne ""} {
            puts $stream [format "%s clock_to_output_min %s %s %.3f" $name $edge $clock [get_property $path slack]]
        }
    }
}
close $stream
puts "check views: wrote $table"
