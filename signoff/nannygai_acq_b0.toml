# Nannygai-ACQ revision B0

include = ["signoff/nannygai_acq.limits.toml", "signoff/nannygai_acq.power.toml", "signoff/nannygai_acq.common.toml"]
design = "$build/b0/patched/design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/b0/patched/synth/nannygai_acq.v"
def = "$build/b0/final/nannygai_acq.def"
gds = "$build/b0/final/nannygai_acq.gds"

# A0's base layers, placement and pins stay as they are
[frozen]
start = "$build/final/nannygai_acq.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_89_sdfhx1_2"]
reason = "B0 is a metal-only respin of A0: spare cells placed in A0 take the tie-bit, overrun-flag and candidate-list changes through M1 and above. The one exception is the spare scan flop that holds the overrun flag, which joins an existing clock leaf of the tree through metal, as the respin requires."
