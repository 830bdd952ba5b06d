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

# Power at the workload, expected from the plan (Speed grades, Power at
# 900 ps): release 1.2's database drew 98.6 mW at this grade, 4.25 mW of it
# in the clock tree and 8.75 mW in the flops, and the layout of 1.3 adds
# about 0.5 mW, which puts it at about 99.1, 4.27 and 8.78 mW. The maxima
# are the 1.0 GHz grade's scaled with the clock rate (by 1.111).
[[goal]]
figure = "power_mw"
max = 100.5

[[goal]]
figure = "clock_power_mw"
max = 4.45

[[goal]]
figure = "sequential_power_mw"
max = 8.9
