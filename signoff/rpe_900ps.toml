# Chemainus-RPE sign-off at the 900 ps grade: the same design and database as
# the 1.0 GHz grade, judged against the 900 ps grade's limits
include = ["signoff/rpe_900ps.limits.toml", "signoff/rpe.common.toml", "signoff/rpe.power.toml", "signoff/rpe.faults.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rpe_func_900ps.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]
