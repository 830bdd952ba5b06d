include = "signoff/rpe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rpe.v"
def = "build/flow/results/asap7/rpe/eco/final.def"
gds = "build/flow/results/asap7/rpe/eco/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
