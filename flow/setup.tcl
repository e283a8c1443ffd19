# Technology, libraries and corners

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set flavors {R L SL}
set macros {fakeram7_2048x39 fakeram_256x128 fakeram7_256x256}

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Read the corners
# Placement times setup at SS alone. From the clock tree on, a stage sets corners to {slow fast} before
# sourcing this file, and hold is repaired at FF.
if {![info exists corners]} {
    set corners {slow}
}
set corner_tag {slow SS fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavor $flavors {
        read_liberty {*}$corner_option $libdir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
        foreach kind {AO INVBUF OA SIMPLE} {
            read_liberty {*}$corner_option [glob $libdir/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_*.lib.gz]
        }
    }
    # The macros have one typical view, which serves both corners under its 10% derate.
    foreach macro $macros {
        read_liberty {*}$corner_option $libdir/$macro.lib
    }
}

# Cells barred from the layout
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL* ICG* SDFL* SDFHx2* SDFHx3* SDFHx4*}

proc load_parasitics {} {
    source $::platform/setRC.tcl
    # Clock nets run on M5 and above, whose resistance is far below the platform's blended clock value.
    set_wire_rc -clock -layer M5
}
