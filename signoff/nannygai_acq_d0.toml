# Nannygai-ACQ revision D0: C0 at a core clock of 1.2288 GHz

include = ["signoff/nannygai_acq_d0.limits.toml", "signoff/nannygai_acq.power.toml", "signoff/nannygai_acq_d0.common.toml"]
design = "$build/d0/patched/design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/d0/patched/synth/nannygai_acq.v"
def = "$build/d0/final/nannygai_acq.def"
gds = "$build/d0/final/nannygai_acq.gds"
