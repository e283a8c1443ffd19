# Nannygai-ACQ revision A0

include = ["signoff/nannygai_acq.limits.toml", "signoff/nannygai_acq.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/nannygai_acq.v"
def = "build/final/nannygai_acq.def"
gds = "build/final/nannygai_acq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"
