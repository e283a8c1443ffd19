# Synthesis of nannygai_acq, revision D0
# Arguments: the repository root, the output folder, the Vt flavors (the first gives flops and clock cells),
# then the RTL files in the order of design.json.

set files [lassign $argv root out flavors]
file mkdir $out
set_thread_count 4

# Read the slow-corner libraries
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavor $flavors {
    set tag [string map {VT ""} $flavor]
    lappend libs $libdir/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib
    foreach kind {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $libdir/asap7sc7p5t_${kind}_${tag}VT_SS_nldm_*.lib.gz]
    }
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x256} {
    lappend libs $libdir/$macro.lib
}
foreach lib $libs {
    read_liberty $lib
}

# Bar cells that the flow cannot use
# Flops are limited to DFFHQNx1, the one that has a scan twin (SDFHx1) for the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL*}
set_tie_cells -per_port

# Keep registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
# The clock gate and tie wrappers are read as their kit cells, so that synthesis keeps the instances.
set sources {}
foreach file $files {
    set name [file rootname [file tail $file]]
    if {[file exists $root/flow/cells/$name.v]} {
        lappend sources $root/flow/cells/$name.v
    } else {
        lappend sources $root/$file
    }
}
read_slang -top nannygai_acq {*}$sources
link_design nannygai_acq

# Constraints of the functional mode
# Synthesis keeps 80 ps of clk_core in reserve for placed wires, which its estimate leaves out; without it,
# ripple adders that just met the estimate missed placed timing by up to 60 ps.
read_sdc -read_dir /opt/signoff $root/d0/constraints/func.sdc
set_clock_uncertainty -setup 110 [get_clocks clk_core]

synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist $out/nannygai_acq.v
report_results
report_cell_usage
report_design_area
report_checks -path_count 20 -format end
report_checks -path_count 3
