# Revision E0: global routing and timing repair on routed wire estimates
# C0's stage (c0/flow/global_route.tcl).

set corners {slow fast}
source $::env(ROOT)/flow/setup.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M5-M7

# Route globally
# The lower layers lose a share of their tracks to the rails, the cell pins and the macro pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose

# Repair on the routed estimates
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -hold -hold_margin 5 -repair_tns 100
# Repair slew and capacitance with scan_en and test_mode free
# Held at 0, their nets carry no edge, so the repair would pass over the scan enable tree, which switches in
# shift mode and which sign-off holds to the slew limit in every mode.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_design_area

write_db $out/global_route.odb
write_def $out/global_route.def
