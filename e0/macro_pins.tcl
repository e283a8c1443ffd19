# Signal pins and pin registers of each macro

source $::env(ROOT)/flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Count each macro's connected signal pins, the registers on their nets and the other cells there
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pins 0
    set registers {}
    set others 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND CLOCK} || [$net getSigType] in {POWER GROUND}} continue
        incr pins
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[regexp {^(SDFH|DFF)} [[$cell getMaster] getName]]} {
                dict set registers [$cell getName] [expr {[ord::dbu_to_microns [[$cell getMaster] getWidth]] * 0.27}]
            } else {
                incr others
            }
        }
    }
    set area [tcl::mathop::+ 0.0 {*}[dict values $registers]]
    puts [format "macro %-40s %-17s pins %3d registers %3d (%5.1f um2) other cells %d" [$inst getName] [$master getName] \
        $pins [dict size $registers] $area $others]
}
