# Revision E0 region densities against the density plan

source $::env(ROOT)/flow/setup.tcl
source $::env(PLAN)
source $::env(ROOT)/e0/density_plan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Standard cell area inside a box, in percent of the box
proc density {box} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set covered 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set bbox [$inst getBBox]
        set width [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
        set height [expr {min($y1, [$bbox yMax]) - max($y0, [$bbox yMin])}]
        if {$width > 0 && $height > 0} {
            set covered [expr {$covered + double($width) * $height}]
        }
    }
    return [expr {100.0 * $covered / (double($x1 - $x0) * ($y1 - $y0))}]
}

set regions [list band $floorplan_band]
set index 0
foreach channel $floorplan_channels {
    lappend regions bank_channel_$index $channel
    incr index
}
lappend regions capture_channel $floorplan_capture_channel twiddle_channel $floorplan_twiddle_channel \
    spectrum_channel $floorplan_spectrum_channel code_channel $floorplan_code_channel east_strip $floorplan_east_strip
set failures 0
foreach {name box} $regions {
    set plan [dict get $density_plan [regsub {_\d+$} $name ""]]
    set value [density $box]
    set ok [expr {$value <= $plan}]
    if {!$ok} {
        incr failures
    }
    lassign $box x0 y0 x1 y1
    puts [format "density %s: %s %.1f%% (plan %d%%), %.1f x %.1f um" $name [expr {$ok ? "PASS" : "FAIL"}] $value $plan \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "check density_plan: [expr {$failures ? "FAIL" : "PASS"}] $failures regions over their plan"
if {$failures} {
    exit 1
}
