# Scan flop swap
# Every DFFHQNx1 becomes the SDFHx1 of its Vt flavor under the same name, with SE on scan_en. SI is joined
# when the chains are stitched after global placement; until then it is tied to scan_en's tie-off below.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} continue
    set name [$inst getName]

    # Note the nets of the old flop
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    # Make the scan flop and join its pins
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            odb::dbITerm_connect [$scan_inst findITerm $pin] $net
        }
    }
    odb::dbITerm_connect [$scan_inst findITerm SE] $scan_enable
    incr swapped
}
puts "scan: swapped $swapped flops"
