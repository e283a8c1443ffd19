# Static drop of a grid variant on a routed database
# An estimate for choosing a grid, not a sign-off figure: it rebuilds the grid from GRID on the routed design,
# takes each instance's power from a sign-off power report, feeds each net at the points of SOURCES (a Tcl
# dict written by ir_trial.sh) and writes the pin voltages to OUT. Without GRID it keeps the grid as routed.

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give M8 and M9 the resistance of M7, which the technology LEF leaves out
foreach layer {M8 M9} {
    set metal [$tech findLayer $layer]
    if {[$metal getResistance] == 0} {
        $metal setResistance [[$tech findLayer M7] getResistance]
    }
}

# Rebuild the grid and stop, so that the feed points can be taken from the new M9 straps
if {$::env(GRID) ne ""} {
    pdngen -ripup
    pdngen -reset
    source $::env(GRID)
    write_db $::env(OUT)/grid.odb
    write_def $::env(OUT)/grid.def
    exit 0
}

# Set the instance powers
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $::env(POWER)]
gets $report
set count 0
while {[gets $report line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {[$block findInst $name] eq "NULL"} continue
    set_pdnsim_inst_power -inst $name -power $total
    incr count
}
close $report
puts "ir trial: powers of $count instances"

# Feed each net at its points and solve
source $::env(SOURCES)
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach point [dict get $sources $name] {
        lassign $point layer x y
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 50}] [expr {$y - 50}] [expr {$x + 50}] [expr {$y + 50}]
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $name -voltage_file $::env(OUT)/$name.voltage.csv
}
