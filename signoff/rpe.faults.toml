# Ring crossing faults
# The placed DEF of the faulty design is copied over the final one, because the
# crossings are judged on the netlist alone and need no clock trees or routing.
# These come first because they take longest.

[[fault]]
patch = "tests/faults/request_one_stage.patch"
build = "make synth place SYNTH_THREADS=4 FLOW_THREADS=4 && mkdir -p build/flow/results/asap7/rpe/eco && cp build/flow/results/asap7/rpe/base/3_place.def build/flow/results/asap7/rpe/eco/final.def"
fails = "crossings:synchroniser/u_ring.req_toggle"

[[fault]]
patch = "tests/faults/ring_raw_reset.patch"
build = "make synth place SYNTH_THREADS=4 FLOW_THREADS=4 && mkdir -p build/flow/results/asap7/rpe/eco && cp build/flow/results/asap7/rpe/base/3_place.def build/flow/results/asap7/rpe/eco/final.def"
fails = "crossings:reset/u_rst_lnk.held"

# Link faults for the bench

[[fault]]
patch = "tests/faults/replay_accepted.patch"
fails = "bench:run/test=errors*"

[[fault]]
patch = "tests/faults/ack_late.patch"
fails = "bench:run/test=acklat"

[[fault]]
patch = "tests/faults/token_twice.patch"
fails = "bench:run/test=rst_fab*"

[[fault]]
patch = "tests/faults/crc_shift.patch"
fails = "bench:run/test=workload"

# CRC mismatches counted only with the check enabled, as before release 1.1
[[fault]]
patch = "tests/faults/crc_count_gated.patch"
fails = "bench:run/test=errors,crc_count*"

# The packet at the edge of a LNK_CTRL bit 0 write judged and counted by the
# new value alone, as before release 1.3.1
[[fault]]
patch = "tests/faults/crc_check_late_removed.patch"
fails = "bench:run/test=errors,crc_count*"
