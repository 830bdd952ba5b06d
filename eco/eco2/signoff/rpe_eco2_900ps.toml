# Release 1.3.1, ECO 2, at the 900 ps grade
include = ["signoff/rpe_900ps.limits.toml", "signoff/rpe.eco2.toml", "signoff/rpe.common.toml", "signoff/rpe.power.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rpe_func_900ps.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]

[power]
workload = "test=workload +period_ns=0.9"

# Power at the workload, expected from the ECO plan: release 1.3 drew
# 99.01 mW at this grade, 4.32 mW of it in the clock tree and 8.75 mW in the
# flops (r027), and the spare flop adds under 0.01 mW. The maxima of 1.3 stay.
[[goal]]
figure = "power_mw"
max = 100.5

[[goal]]
figure = "clock_power_mw"
max = 4.45

[[goal]]
figure = "sequential_power_mw"
max = 8.9
