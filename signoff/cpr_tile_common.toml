design = "designs/cpr_tile.json"

[files]
synth = "build/cpr_tile/synth/cpr_tile.v"
def = "build/cpr_tile/final/cpr_tile.def"
gds = "build/cpr_tile/final/cpr_tile.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PORT BUDGETS
# The top's share of each path (the specification, section Port budgets of the tile): the stream
# 40% of the period, the broadcast and clear 57% because one copy serves both tiles of a column,
# settings 30% because they feed the slicer directly, outputs 55% because they run up to 200 um
# over the tiles to the north strip, and the error sum and rotated valid 70% because they meet the
# column adder and the span buffer's write side there. The scan inputs get 60% in functional mode,
# because the lower tile's chains start at the top's own scan inputs on the south edge.
[[timing.port]]
name = ["in_valid", "in_data"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["in_cos", "in_sin", "in_clear"]
modes = ["func"]
input_pct = [0, 57]

[[timing.port]]
name = ["in_inv_scale", "in_radius_sq", "in_clip_max"]
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [0, 55]

[[timing.port]]
name = ["out_err", "out_rot_valid"]
modes = ["func"]
output_pct = [0, 70]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 40]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS
# As at the top: the tile's ports are driven and loaded by the top's cells.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The tile is tested where it stands, by the top's bench, whose files hold the
# SRAM wrappers; the SRAMs themselves are not in the tile.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]
