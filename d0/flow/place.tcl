# Revision D0: global placement, spares, scan stitching and detailed placement
# C0's stage (c0/flow/place.tcl) with D0's constraints.

source $::env(ROOT)/flow/setup.tcl
source $::env(PLAN)
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
read_sdc $::env(ROOT)/d0/constraints/func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M5-M7

# Hold the datapath band and the channels under half density
# The band between the bank rows takes the crossbar, butterfly and multiplier, and the channels between
# facing bank pins and the mouths of the bank field must keep room for about 540 pins each.
set block [ord::get_db_block]
proc partial_blockage {box density} {
    set blockage [odb::dbBlockage_create $::block {*}[lmap value $box {ord::microns_to_dbu $value}]]
    $blockage setMaxDensity $density
}
partial_blockage $floorplan_band 50
foreach channel $floorplan_channels {
    partial_blockage $channel 50
}
partial_blockage $floorplan_capture_channel 60

# Place globally with timing
# C0 synthesizes B0's tie rule as logic, so no net needs a case of its own.
set_thread_count 4
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# Drop the blockages
# The legalizer reads a partial blockage as a full one, so the blockages guide global placement alone.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Add spares and stitch the chains
source $::env(ROOT)/flow/spares.tcl
source $::env(ROOT)/flow/scan_stitch.tcl

# Buffer ports and repair electrical rules
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check constraints and supplies
# Unconstrained endpoints and loops stop the flow here (scripts/log_check.py). Spare flops are unclocked by design.
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at SS with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_design_area

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
