include = ["signoff/cpr_tile.limits.toml", "signoff/cpr_tile_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_func.sdc"]
vars = { CORE_PERIOD = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile_shift.sdc"]
