# Revision E0: global placement, spares, scan stitching and detailed placement
# C0's stage (c0/flow/place.tcl) with E0's density plan (runs/e0_floorplan.rst).

source $::env(ROOT)/flow/setup.tcl
source $::env(PLAN)
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
read_sdc $::env(ROOT)/constraints/func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M5-M7

# Hold each region of the floorplan to its density plan during global placement
# The band between the bank rows takes the crossbar, butterfly and spectrum multiplier in 34% less height
# than C0's; the bank channels take 532 pins each; the capture and twiddle channels narrow to 10 um; the
# channels in front of the replica spectra's and the code store's pins take 522 pins each; the east strip
# above the code store takes the detector, resolver and result stream in two thirds of C0's area. Each
# region's cap is its planned density at placement.
set block [ord::get_db_block]
proc partial_blockage {box density} {
    set blockage [odb::dbBlockage_create $::block {*}[lmap value $box {ord::microns_to_dbu $value}]]
    $blockage setMaxDensity $density
}
source $::env(ROOT)/e0/density_plan.tcl
partial_blockage $floorplan_band [dict get $density_plan band]
foreach channel $floorplan_channels {
    partial_blockage $channel [dict get $density_plan bank_channel]
}
partial_blockage $floorplan_capture_channel [dict get $density_plan capture_channel]
partial_blockage $floorplan_twiddle_channel [dict get $density_plan twiddle_channel]
partial_blockage $floorplan_spectrum_channel [dict get $density_plan spectrum_channel]
partial_blockage $floorplan_code_channel [dict get $density_plan code_channel]
partial_blockage $floorplan_east_strip [dict get $density_plan east_strip]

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
