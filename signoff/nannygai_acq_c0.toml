# Nannygai-ACQ revision C0: B0's function, with the SRAM clocks gated for power

include = ["signoff/nannygai_acq_c0.limits.toml", "signoff/nannygai_acq.power.toml", "signoff/nannygai_acq.common.toml"]
design = "$build/c0/patched/design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/c0/patched/synth/nannygai_acq.v"
def = "$build/c0/final/nannygai_acq.def"
gds = "$build/c0/final/nannygai_acq.gds"
