# Release 1.3.1, ECO 2, at the 1.0 GHz grade
include = ["signoff/rpe.limits.toml", "signoff/rpe.eco2.toml", "signoff/rpe.common.toml", "signoff/rpe.power.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]

# Power at the workload, expected from the ECO plan: release 1.3 drew
# 89.24 mW, 3.90 mW of it in the clock tree and 7.89 mW in the flops (r027).
# The spare flop adds one clock pin and a flop whose data changes only with
# LNK_CTRL, under 0.01 mW. The maxima of 1.3 stay.
[[goal]]
figure = "power_mw"
max = 90.5

[[goal]]
figure = "clock_power_mw"
max = 4.0

[[goal]]
figure = "sequential_power_mw"
max = 8.0
