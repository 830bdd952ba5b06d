# ECO 1 on the routed database of release 1.0.1: CRC mismatches are counted
# whether the CRC check is enabled or not
include = ["signoff/rpe.limits.toml", "signoff/rpe.power.toml", "signoff/rpe.common.toml"]
design = "eco/rpe_eco1.json"

[files]
synth = "build/eco1/synth/rpe.v"
def = "build/flow/results/asap7/rpe/eco1/final.def"
gds = "build/flow/results/asap7/rpe/eco1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/rpe/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Expected change, from the ECO plan: a tie cell and two inverters, no cell
# removed, resized or moved, and the eight nets whose pins change routed again.
# The router may move a few neighbours to make room; more than eight of them
# would mean that the change did not stay local.
[[goal]]
figure = "cells_added"
min = 3
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 8
max = 16

# The bench catches the frozen design's gating put back into the patched copy.
[[fault]]
patch = "tests/faults/eco1_gated_count.patch"
build = "make eco1-src"
fails = "bench:run/test=errors,crc_count*"
