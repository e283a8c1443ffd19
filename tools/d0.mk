# Tool commands of revision D0
# D0 reads its own constraints in synthesis, so it has a script of its own; the other commands are A0's.

D0_SYNTHESIZE = gatesyn tools/d0_synth.tcl
