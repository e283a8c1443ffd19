# Tool commands of the flow
# The Makefile names only the variables below, so that another team's tools drop in here.

# Synthesis: script, output folder, Vt flavors, RTL files
SYNTHESIZE = gatesyn tools/synth.tcl
# Layout stages: one Tcl script of OpenROAD commands each
LAYOUT = laypnr -threads 4 -exit
# Equivalence of a netlist with the RTL
EQUIVALENCE = tools/equivalence.sh
# Four-state simulation of a layout netlist after reset
FOUR_STATE = tools/four_state.sh
