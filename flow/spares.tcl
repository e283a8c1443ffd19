# Spare cell groups
# Groups go on a square grid whose pitch gives at least 3.2% of the cell area in spares and at most 34 um
# between groups, so that groups pushed aside by macros still leave every cell within 30 um of one. One more
# group sits in the detector and one in the control registers. Inputs are tied low, outputs stay open, and
# flops are neither clocked nor stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set spare_cells {
    SDFHx1 4 NAND2x1 4 NOR2x1 4 INVx1 4 XOR2x1 2 XNOR2x1 2 AOI22x1 2 OAI22x1 2 BUFx2 2 TIEHIx1 1
}

# Measure the logic
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set group_area 0.0
dict for {cell count} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set group_area [expr {$group_area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set group_area [expr {$group_area + [ord::dbu_to_microns [[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]] * 0.27}]

# Choose the grid pitch
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set pitch [expr {min(34.0, sqrt($core_width * $core_height * $group_area / (0.032 * $cell_area)))}]
set columns [expr {int(ceil($core_width / $pitch))}]
set rows [expr {int(ceil($core_height / $pitch))}]
puts "spares: $cell_area um2 of cells, groups of $group_area um2 on a $columns x $rows grid, pitch [format %.1f $pitch] um"

set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend sites [list [expr {$core_left + ($column + 0.5) * $core_width / $columns}] \
                            [expr {$core_bottom + ($row + 0.5) * $core_height / $rows}]]
    }
}

# Add groups at the detector and the control registers
foreach unit {u_detector u_control_registers} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "${unit}.*" [$inst getName]] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        incr count
    }
    if {$count == 0} {
        error "spares: no placed cell of $unit"
    }
    lappend sites [list [ord::dbu_to_microns [expr {int($x / $count)}]] [ord::dbu_to_microns [expr {int($y / $count)}]]]
}

# Make each group around its site
set group 0
foreach site $sites {
    lassign $site site_x site_y
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tielo]
    odb::dbITerm_connect [$tie findITerm L] $tie_net
    set members [list $tie]
    dict for {cell count} $spare_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${group}_[string tolower $cell]_$index]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} {
                    odb::dbITerm_connect $term $tie_net
                }
            }
            lappend members $inst
        }
    }

    $tie_net setDoNotTouch 1

    # Place the members in a small cluster for the legalizer
    set offset 0.0
    foreach inst $members {
        $inst setLocation [ord::microns_to_dbu [expr {$site_x + $offset}]] [ord::microns_to_dbu $site_y]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + 0.6}]
        # Flops stay free, because a dont_touch flop stops the clock tree builder.
        if {![string match "*sdfhx1*" [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    incr group
}
puts "spares: placed $group groups, [format %.1f [expr {$group * $group_area}]] um2"
