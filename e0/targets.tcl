# Revision E0: floorplan and scan targets
# The outline is fixed from the die goal, so the starting utilization follows from C0's netlist in E0's core.
set target_utilization 0.635
set target_place_script e0/flow/place.tcl
