# Nannygai-ACQ revision E0: C0 in the smaller outline

include = ["signoff/nannygai_acq_e0.limits.toml", "signoff/nannygai_acq_e0.power.toml", "signoff/nannygai_acq.common.toml"]
design = "$build/c0/patched/design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/c0/patched/synth/nannygai_acq.v"
def = "$build/e0/final/nannygai_acq.def"
gds = "$build/e0/final/nannygai_acq.gds"
