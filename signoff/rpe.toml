# Chemainus-RPE sign-off at the 1.0 GHz grade
include = ["signoff/rpe.limits.toml", "signoff/rpe.base.toml", "signoff/rpe.common.toml", "signoff/rpe.power.toml", "signoff/rpe.faults.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]

# Power at the workload, expected from the plan (Speed grades, Power at
# 900 ps): release 1.2 drew 88.9 mW, 3.83 mW of it in the clock tree and
# 7.89 mW in the flops (r022). The layout of 1.3 is built for 900 ps, with
# about 1,100 more SLVT cells, some larger flops and 555 spare cells whose
# inputs and clocks are tied, which puts it at about 89.4, 3.85 and 7.92 mW.
# The maxima of 1.2 stay.
[[goal]]
figure = "power_mw"
max = 90.5

[[goal]]
figure = "clock_power_mw"
max = 4.0

[[goal]]
figure = "sequential_power_mw"
max = 8.0
