# Revision D0: detailed routing, fill and the final views
# A0's stage (flow/detail_route.tcl) with D0's constraints.

set corners {slow fast}
source $::env(ROOT)/flow/setup.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/d0/constraints/func.sdc
set_propagated_clock [all_clocks]
load_parasitics
set_routing_layers -signal M2-M7 -clock M5-M7

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill the rows
# Each Vt flavor's implant needs fill of its own flavor.
set fillers {}
foreach flavor $flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Report on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_design_area

write_db $out/route.odb
write_def $out/nannygai_acq.def
write_verilog $out/nannygai_acq.v
