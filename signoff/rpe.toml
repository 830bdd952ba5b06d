include = ["signoff/rpe.limits.toml", "signoff/rpe.power.toml", "signoff/rpe.faults.toml", "signoff/rpe.common.toml"]
design = "design.json"

[files]
synth = "build/synth/rpe.v"
def = "build/flow/results/asap7/rpe/eco/final.def"
gds = "build/flow/results/asap7/rpe/eco/6_final.gds"
