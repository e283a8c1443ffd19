# Global placement, spares, scan stitching and detailed placement

source $::env(ROOT)/flow/setup.tcl
source $::env(PLAN)
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
read_sdc $::env(ROOT)/constraints/func.sdc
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

# Keep the tie cell of the candidate tie bit
# Revision B0 moves this one net to a spare TIELO, so repair must neither copy nor resize the cell.
set tie_cell [$block findInst u_tie_bit.u_cell]
if {$tie_cell eq "NULL"} {
    error "place: no tie cell u_tie_bit.u_cell"
}
$tie_cell setDoNotTouch 1
[[$tie_cell findITerm H] getNet] setDoNotTouch 1

# Place globally with timing, the tie net held at 0
# The timer carries the tie cell's 1 into the insertion comparators and leaves the code-phase compare
# untimed, yet B0 ties the net low with no cell left to size. Placement weighs nets by the tie-low case,
# which makes the most comparator paths live; the clock tree stage repairs both values.
set tie_pin [get_pins u_tie_bit.u_cell/H]
set_case_analysis 0 $tie_pin
set_thread_count 4
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
unset_case_analysis $tie_pin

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

# Report timing at SS with ideal clocks, the tie net held at 0 and as built
estimate_parasitics -placement
puts "tie net held at 0:"
set_case_analysis 0 $tie_pin
report_worst_slack -max -digits 1
report_checks -path_delay max -to [get_pins u_detector.list.*/D] -digits 1
unset_case_analysis $tie_pin
puts "tie net as built:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_design_area

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
