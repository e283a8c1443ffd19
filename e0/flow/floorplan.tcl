# Revision E0: floorplan, macros, pins, taps, power grid and scan flops
# C0's stage (c0/flow/floorplan.tcl) in E0's outline, with E0's macro places and pin plan (e0/floorplan.py).

source $::env(ROOT)/flow/setup.tcl
source $::env(PLAN)
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design nannygai_acq
set_dont_use $dont_use_cells

# Make the outline and rows
initialize_floorplan -die_area $floorplan_die -core_area $floorplan_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place macros by role
# Each role is found by the macro's master and the name of the unit that owns it; indexes follow name order.
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set roles [dict create \
    capture [macros_of fakeram7_2048x39 *capture*] \
    twiddle [macros_of fakeram7_2048x39 *twiddle*] \
    bank [macros_of fakeram_256x128 *] \
    spectrum [macros_of fakeram7_256x256 *spectrum*] \
    code [macros_of fakeram7_256x256 *code*]]
set placed 0
foreach place $floorplan_macros {
    lassign $place role index x y orientation
    set name [lindex [dict get $roles $role] $index]
    if {$name eq ""} {
        error "floorplan: no macro for $role $index"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts "floorplan: $role $index $name at $x $y $orientation"
    incr placed
}
if {$placed != 14} {
    error "floorplan: placed $placed macros, expected 14"
}

# Cut rows and place taps
# Taps every 25 um keep each cell within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo

# Place every signal pin by E0's pin plan
# E0 is not a drop-in for A0: each pin keeps A0's edge, layer, size and order along the edge, scaled to E0's
# edges, with the east pins above the code store's halo.
source $::env(PINS)

# Build the power grid
source $::env(ROOT)/flow/pdn.tcl

# Swap flops for scan flops
source $::env(ROOT)/flow/scan_swap.tcl

# Read the constraints, which name the scan flops' pins
read_sdc $::env(ROOT)/constraints/func.sdc

# Save the stage
write_db $out/floorplan.odb
write_def $out/floorplan.def
report_design_area
