# Cell density of the datapath band and the bank channels

source $::env(ROOT)/flow/setup.tcl
source $::env(PLAN)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(BAND_LIMIT)] ? $::env(BAND_LIMIT) : 50.0}]

# Sum the standard cell area that lies inside a box
proc density {box} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set covered 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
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

# Judge the band and report the channels
set band [density $floorplan_band]
set verdict [expr {$band <= $limit ? "PASS" : "FAIL"}]
puts [format "check band_density: %s datapath band %.1f%% of its area in cells (plan %.0f%%)" $verdict $band $limit]
set index 0
foreach channel $floorplan_channels {
    puts [format "channel %d: %.1f%%" $index [density $channel]]
    incr index
}
puts [format "capture channel: %.1f%%" [density $floorplan_capture_channel]]
if {$verdict ne "PASS"} {
    exit 1
}
