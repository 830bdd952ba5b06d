# ECO 2: release 1.3's routed database with the check enable's copy in spare
# cells, shared by both speed grades' configurations

design = "eco/rpe_eco2.json"

[files]
synth = "build/eco2/synth/rpe.v"
def = "build/flow/results/asap7/rpe/eco2/final.def"
gds = "build/flow/results/asap7/rpe/eco2/6_final.gds"

# A metal-only change: every cell of 1.3 stays where it was, with the same
# master. The clock tree gains one sink, the spare flop that holds the enable a
# cycle late, on the leaf that the ECO plan names.
[frozen]
start = "build/flow/results/asap7/rpe/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_g23_sdfh_0"]
reason = "spare_g23_sdfh_0 is the ECO's new register, clocked from clknet_leaf_7_clk_lnk_root"

# Expected change, from the ECO plan: seven spare cells of group g23 rewired,
# no cell added, removed, resized or moved, and the thirteen nets whose pins
# change routed again. The router may move a few neighbours to make room; more
# than eight of them would mean that the change did not stay local.
[[goal]]
figure = "cells_added"
max = 0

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
min = 13
max = 21

# The bench catches 1.3's edge behaviour put back into the patched copy.
[[fault]]
patch = "tests/faults/eco2_edge_restored.patch"
build = "make eco2-src"
fails = "bench:run/test=errors,crc_count*"
