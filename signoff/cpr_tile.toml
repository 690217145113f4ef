include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[files]
synth = "build/cpr_tile/synth/cpr_tile.v"
def = "build/cpr_tile/final/cpr_tile.def"
gds = "build/cpr_tile/final/cpr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
