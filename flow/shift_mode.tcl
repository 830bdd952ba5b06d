# Both modes for repair
# The functional mode leaves the ring's crossings and the reset pins out of
# hold, and shift mode times them, with clk_ring in phase with clk_lnk. So
# shift mode joins as a mode of its own at both corners, and repairs see both.
# Port budgets count from the registers' mean clock arrival, which the SDC
# reads only once the trees are marked as built.
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(TREE_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
