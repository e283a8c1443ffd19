# Revision D0: hold repair in scan shift mode
# A0's stage (flow/shift_hold.tcl) with D0's constraints.
# The functional constraints cut every SI pin, so shift paths get hold repair in a session of their own,
# with the shift mode's constraints alone.

set corners {slow fast}
source $::env(ROOT)/flow/setup.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/d0/constraints/shift.sdc
set_propagated_clock [all_clocks]
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M5-M7

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair hold alone, with a margin for routing
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

write_db $::env(OUTPUT)
