# Revision E0: density plan of the floorplan's regions, in percent of each region's area in cells
# Read by E0's placement stage (caps during global placement) and by its density report (the plan that each
# region is judged against at placement). The figures come from C0's routed layout scaled to E0's regions
# (runs/e0_floorplan.rst, density plan).
set density_plan [dict create \
    band 45 \
    bank_channel 45 \
    capture_channel 50 \
    twiddle_channel 50 \
    spectrum_channel 60 \
    code_channel 60 \
    east_strip 50]
