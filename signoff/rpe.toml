# Chemainus-RPE sign-off at the 1.0 GHz grade
include = ["signoff/rpe.limits.toml", "signoff/rpe.common.toml", "signoff/rpe.power.toml", "signoff/rpe.faults.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]

# Power at the workload, expected from the clock gating plan: release 1.1 drew
# 97.8 mW, 5.7 mW of it in the clock tree and 13.5 mW in the flops. The 94 gates
# save about 8.4 mW, 6.1 of it in the flops and 2.2 in the leaf clock nets and
# buffers behind them, which puts power_mw at 89.4, clock_power_mw at 3.5 and
# sequential_power_mw at 7.4 mW. The maxima leave 1.1, 0.5 and 0.6 mW above
# those figures for the estimate's error.
[[goal]]
figure = "power_mw"
max = 90.5

[[goal]]
figure = "clock_power_mw"
max = 4.0

[[goal]]
figure = "sequential_power_mw"
max = 8.0
