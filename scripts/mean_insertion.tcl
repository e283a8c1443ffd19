# Mean clock insertion of a revision's hand-off views at one corner
# Reads the views' netlist and parasitics (nannygai_acq.v, nannygai_acq.spef in VIEWS) with that corner's
# libraries alone and the functional constraints, and prints the mean clock arrival at the registers of each
# clock, as the port budgets count it (mean_clock_arrival of the sign-off SDC helpers): the figure that the
# chip's tree is balanced to. CORNER is ss, tt or ff.

set corners {}
source $::env(ROOT)/flow/setup.tcl
set tags {ss SS tt TT ff FF}
if {![dict exists $tags $::env(CORNER)]} {
    error "mean insertion: no corner $::env(CORNER)"
}
set tag [dict get $tags $::env(CORNER)]
foreach flavor $flavors {
    read_liberty $libdir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    foreach kind {AO INVBUF OA SIMPLE} {
        read_liberty [glob $libdir/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_*.lib.gz]
    }
}
foreach macro $macros {
    read_liberty $libdir/$macro.lib
}
read_verilog $::env(VIEWS)/nannygai_acq.v
link_design nannygai_acq
read_spef $::env(VIEWS)/nannygai_acq.spef
set ::clock_tree_built 1
# FUNC_SDC names a revision's own constraints (D0's); the default is A0's.
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$::env(ROOT)/constraints/func.sdc"}]
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_reg} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0.0} {
        error "mean insertion: no register arrival on $clock"
    }
    puts [format "mean insertion %s %s %.1f" $::env(CORNER) $clock $mean]
}
