# Chemainus-RPE sign-off at the 1.0 GHz grade
include = ["signoff/rpe.limits.toml", "signoff/rpe.base.toml", "signoff/rpe.common.toml", "signoff/rpe.power.toml", "signoff/rpe.faults.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]

# Power at the workload, expected from the plan (Area and utilization):
# release 1.3.1 drew 89.25 mW, 3.90 mW of it in the clock tree and 7.89 mW in
# the flops (r029). Release 1.4 keeps the trees and flops, has fewer and
# smaller hold cells and downsizes cells off the critical paths, so it is
# held to 1.3.1's total and to 1.3's maxima for the tree and the flops.
[[goal]]
figure = "power_mw"
max = 89.25

[[goal]]
figure = "clock_power_mw"
max = 4.0

[[goal]]
figure = "sequential_power_mw"
max = 8.0
