# Chemainus-RPE sign-off at the 900 ps grade: the same design and database as
# the 1.0 GHz grade, judged against the 900 ps grade's limits
include = ["signoff/rpe_900ps.limits.toml", "signoff/rpe.base.toml", "signoff/rpe.common.toml", "signoff/rpe.power.toml", "signoff/rpe.faults.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rpe_func_900ps.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]

# The workload's clock follows the grade.
[power]
workload = "test=workload +period_ns=0.9"

# Power at the workload, expected from the plan (Area and utilization):
# release 1.3.1 drew 99.02 mW at this grade, 4.32 mW of it in the clock tree
# and 8.75 mW in the flops (r029). As at 1.0 GHz, the total is held to 1.3.1's
# and the tree and flops to 1.3's maxima, the 1.0 GHz grade's scaled with the
# clock rate (by 1.111).
[[goal]]
figure = "power_mw"
max = 99.02

[[goal]]
figure = "clock_power_mw"
max = 4.45

[[goal]]
figure = "sequential_power_mw"
max = 8.9
