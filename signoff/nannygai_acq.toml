# Nannygai-ACQ revision A0

include = ["signoff/nannygai_acq.limits.toml", "signoff/nannygai_acq.power.toml", "signoff/nannygai_acq.common.toml"]
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/nannygai_acq.v"
def = "$build/final/nannygai_acq.def"
gds = "$build/final/nannygai_acq.gds"
