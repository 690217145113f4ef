include = ["signoff/cpr_1400.limits.toml", "signoff/cpr_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]
vars = { CORE_PERIOD = "714.3" }

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

# The tile's power counts from its own sign-off run, which must be a run on this GDS: without the
# report the power check fails, where it would count each tile at 0 mW (run second-base).
[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/final/cpr_tile.gds"
report = "build/signoff/cpr_tile_1400/report.json"
lib = { slow = "build/cpr_tile/views/cpr_tile_ss.lib", typical = "build/cpr_tile/views/cpr_tile_tt.lib", fast = "build/cpr_tile/views/cpr_tile_ff.lib" }


# The 1.4 GHz grade may not give away hold against release 2.0's top (+1.59 ps at FF).
[[goal]]
figure = "hold_slack_ns"
min = 0.00159

# Power at the grade's period: the bench's full-load run with the core clock at 714.3 ps.
[power]
workload = "test=full +period_ns=0.7143"
