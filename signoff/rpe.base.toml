# The design and its final database, judged at both speed grades

design = "design.json"

[files]
synth = "build/synth/rpe.v"
def = "build/flow/results/asap7/rpe/eco/final.def"
gds = "build/flow/results/asap7/rpe/eco/6_final.gds"
