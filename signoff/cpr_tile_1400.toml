include = ["signoff/cpr_tile_1400.limits.toml", "signoff/cpr_tile_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_func.sdc"]
vars = { CORE_PERIOD = "714.3" }

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile_shift.sdc"]

# Power at the grade's period: the bench's full-load run with the core clock at 714.3 ps.
[power]
workload = "test=full +period_ns=0.7143"
