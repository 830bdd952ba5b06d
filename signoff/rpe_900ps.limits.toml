# Chemainus-RPE sign-off limits of the 900 ps speed grade: the specification's
# limits with clk_lnk at 0.9 ns (1.11 GHz) and the divided clocks at 1.8 and 3.6 ns

kind = "block"
kit = "asap7"

# about 48,000 placed instances planned; the bar is twice that
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power at full rate, for IR drop: 3 mW at 500 MHz, scaled to 556 MHz
[power]
macro_mw.fakeregfile_128x64 = 3.34
macro_mw.fakeregfile_64x64 = 3.34

# functional clocks: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = "clk_lnk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.010, 0.027]

# the divided clocks, and their forwarded copies at the DRAM and fabric ports
[[timing.clock]]
name = ["clk_mem", "dram_clk"]
modes = ["func"]
period_ns = 1.8
uncertainty_ns = [0.010, 0.054]

[[timing.clock]]
name = ["clk_fab", "fab_clk"]
modes = ["func"]
period_ns = 3.6
uncertainty_ns = [0.010, 0.108]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# scan shift at 100 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# drivers and loads on every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# port budgets as in the specification, in absolute time at this grade too

# PHY beat and sync pulse, at the notch
[[timing.port]]
name = ["phy_*", "lnk_sync"]
modes = ["func"]
input_ns = [0.0, 0.400]

# ack, nak and tokens to the transmit engine
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# DRAM controller port, from the forwarded dram_clk
[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.800]

# management fabric port, from the forwarded fab_clk
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# register ring, on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

# scan ports in functional mode, where they carry no function: 30% of their clock's period, as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# every port in scan shift: 30% of the period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]

# throughput: one beat a clk_lnk cycle, sustained for packets of 64 bytes or more
[[goal]]
figure = "bench_sustained_beats_per_kcycle"
min = 1000

# outline at RTL freeze: the L that gives 52% utilization on the routed design
# (a 173 x 148 um bounding box with the 55 x 65 um notch)
[[goal]]
figure = "die_area_um2"
max = 25604
