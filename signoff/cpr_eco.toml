# Release 2.1's configuration, which its own commit runs. From release 3.0 the change is in the
# source and no ECO is built unless ECO_PATCH names one, which then needs a configuration of its own.
# The read-clear ECO on release 2.0's routed top, in metal only on its spare cells. The tables after
# the goals repeat those of signoff/cpr.toml, which a configuration cannot include beside a design
# of its own.
include = "signoff/cpr.limits.toml"
design = "build/cpr_eco/src/designs/cpr_eco.json"
patience = 4

[files]
synth = "build/cpr_eco/synth/cpr.v"
def = "build/cpr_eco/final/cpr.def"
gds = "build/cpr_eco/final/cpr.gds"

# Only connections change: the base layers, the pins, the outline and the clock tree are release
# 2.0's. The change crosses the upper tile row on M7 (doc/eco.rst, section Layers and masks), so
# the masks held are those above M7.
[frozen]
start = "build/cpr/final/cpr.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "V9", "Pad"]
reason = "a metal-only change on the spare cells that release 2.0 placed; no cell is added, removed, resized or moved"

# ECO TARGETS
# Derived in the read-clear ECO plan (doc/eco.rst, sections Nets and Sign-off configuration).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

[power]
# The bump map that the integration notes assume: bump sites on every pair of M9 straps, one row
# every 21.6 um, the two nets in turn like a chessboard. Written by
# scripts/power_grid/bump_sources.py from the floorplan DEF, three feed points a bump on its own
# net's M9 strap, over the height of the pad.
# VDD: 70 bumps
sources.VDD = [
  ["M9", 6.600, 14.100],
  ["M9", 6.600, 21.600],
  ["M9", 6.600, 29.100],
  ["M9", 6.600, 57.300],
  ["M9", 6.600, 64.800],
  ["M9", 6.600, 72.300],
  ["M9", 6.600, 100.500],
  ["M9", 6.600, 108.000],
  ["M9", 6.600, 115.500],
  ["M9", 6.600, 143.700],
  ["M9", 6.600, 151.200],
  ["M9", 6.600, 158.700],
  ["M9", 6.600, 186.900],
  ["M9", 6.600, 194.400],
  ["M9", 6.600, 201.900],
  ["M9", 28.200, 35.700],
  ["M9", 28.200, 43.200],
  ["M9", 28.200, 50.700],
  ["M9", 28.200, 78.900],
  ["M9", 28.200, 86.400],
  ["M9", 28.200, 93.900],
  ["M9", 28.200, 122.100],
  ["M9", 28.200, 129.600],
  ["M9", 28.200, 137.100],
  ["M9", 28.200, 165.300],
  ["M9", 28.200, 172.800],
  ["M9", 28.200, 180.300],
  ["M9", 28.200, 208.500],
  ["M9", 28.200, 216.000],
  ["M9", 28.200, 223.500],
  ["M9", 49.800, 14.100],
  ["M9", 49.800, 21.600],
  ["M9", 49.800, 29.100],
  ["M9", 49.800, 57.300],
  ["M9", 49.800, 64.800],
  ["M9", 49.800, 72.300],
  ["M9", 49.800, 100.500],
  ["M9", 49.800, 108.000],
  ["M9", 49.800, 115.500],
  ["M9", 49.800, 143.700],
  ["M9", 49.800, 151.200],
  ["M9", 49.800, 158.700],
  ["M9", 49.800, 186.900],
  ["M9", 49.800, 194.400],
  ["M9", 49.800, 201.900],
  ["M9", 71.400, 35.700],
  ["M9", 71.400, 43.200],
  ["M9", 71.400, 50.700],
  ["M9", 71.400, 78.900],
  ["M9", 71.400, 86.400],
  ["M9", 71.400, 93.900],
  ["M9", 71.400, 122.100],
  ["M9", 71.400, 129.600],
  ["M9", 71.400, 137.100],
  ["M9", 71.400, 165.300],
  ["M9", 71.400, 172.800],
  ["M9", 71.400, 180.300],
  ["M9", 71.400, 208.500],
  ["M9", 71.400, 216.000],
  ["M9", 71.400, 223.500],
  ["M9", 93.000, 14.100],
  ["M9", 93.000, 21.600],
  ["M9", 93.000, 29.100],
  ["M9", 93.000, 57.300],
  ["M9", 93.000, 64.800],
  ["M9", 93.000, 72.300],
  ["M9", 93.000, 100.500],
  ["M9", 93.000, 108.000],
  ["M9", 93.000, 115.500],
  ["M9", 93.000, 143.700],
  ["M9", 93.000, 151.200],
  ["M9", 93.000, 158.700],
  ["M9", 93.000, 186.900],
  ["M9", 93.000, 194.400],
  ["M9", 93.000, 201.900],
  ["M9", 114.600, 35.700],
  ["M9", 114.600, 43.200],
  ["M9", 114.600, 50.700],
  ["M9", 114.600, 78.900],
  ["M9", 114.600, 86.400],
  ["M9", 114.600, 93.900],
  ["M9", 114.600, 122.100],
  ["M9", 114.600, 129.600],
  ["M9", 114.600, 137.100],
  ["M9", 114.600, 165.300],
  ["M9", 114.600, 172.800],
  ["M9", 114.600, 180.300],
  ["M9", 114.600, 208.500],
  ["M9", 114.600, 216.000],
  ["M9", 114.600, 223.500],
  ["M9", 136.200, 14.100],
  ["M9", 136.200, 21.600],
  ["M9", 136.200, 29.100],
  ["M9", 136.200, 57.300],
  ["M9", 136.200, 64.800],
  ["M9", 136.200, 72.300],
  ["M9", 136.200, 100.500],
  ["M9", 136.200, 108.000],
  ["M9", 136.200, 115.500],
  ["M9", 136.200, 143.700],
  ["M9", 136.200, 151.200],
  ["M9", 136.200, 158.700],
  ["M9", 136.200, 186.900],
  ["M9", 136.200, 194.400],
  ["M9", 136.200, 201.900],
  ["M9", 157.800, 35.700],
  ["M9", 157.800, 43.200],
  ["M9", 157.800, 50.700],
  ["M9", 157.800, 78.900],
  ["M9", 157.800, 86.400],
  ["M9", 157.800, 93.900],
  ["M9", 157.800, 122.100],
  ["M9", 157.800, 129.600],
  ["M9", 157.800, 137.100],
  ["M9", 157.800, 165.300],
  ["M9", 157.800, 172.800],
  ["M9", 157.800, 180.300],
  ["M9", 157.800, 208.500],
  ["M9", 157.800, 216.000],
  ["M9", 157.800, 223.500],
  ["M9", 179.400, 14.100],
  ["M9", 179.400, 21.600],
  ["M9", 179.400, 29.100],
  ["M9", 179.400, 57.300],
  ["M9", 179.400, 64.800],
  ["M9", 179.400, 72.300],
  ["M9", 179.400, 100.500],
  ["M9", 179.400, 108.000],
  ["M9", 179.400, 115.500],
  ["M9", 179.400, 143.700],
  ["M9", 179.400, 151.200],
  ["M9", 179.400, 158.700],
  ["M9", 179.400, 186.900],
  ["M9", 179.400, 194.400],
  ["M9", 179.400, 201.900],
  ["M9", 201.000, 35.700],
  ["M9", 201.000, 43.200],
  ["M9", 201.000, 50.700],
  ["M9", 201.000, 78.900],
  ["M9", 201.000, 86.400],
  ["M9", 201.000, 93.900],
  ["M9", 201.000, 122.100],
  ["M9", 201.000, 129.600],
  ["M9", 201.000, 137.100],
  ["M9", 201.000, 165.300],
  ["M9", 201.000, 172.800],
  ["M9", 201.000, 180.300],
  ["M9", 201.000, 208.500],
  ["M9", 201.000, 216.000],
  ["M9", 201.000, 223.500],
  ["M9", 222.600, 14.100],
  ["M9", 222.600, 21.600],
  ["M9", 222.600, 29.100],
  ["M9", 222.600, 57.300],
  ["M9", 222.600, 64.800],
  ["M9", 222.600, 72.300],
  ["M9", 222.600, 100.500],
  ["M9", 222.600, 108.000],
  ["M9", 222.600, 115.500],
  ["M9", 222.600, 143.700],
  ["M9", 222.600, 151.200],
  ["M9", 222.600, 158.700],
  ["M9", 222.600, 186.900],
  ["M9", 222.600, 194.400],
  ["M9", 222.600, 201.900],
  ["M9", 244.200, 35.700],
  ["M9", 244.200, 43.200],
  ["M9", 244.200, 50.700],
  ["M9", 244.200, 78.900],
  ["M9", 244.200, 86.400],
  ["M9", 244.200, 93.900],
  ["M9", 244.200, 122.100],
  ["M9", 244.200, 129.600],
  ["M9", 244.200, 137.100],
  ["M9", 244.200, 165.300],
  ["M9", 244.200, 172.800],
  ["M9", 244.200, 180.300],
  ["M9", 244.200, 208.500],
  ["M9", 244.200, 216.000],
  ["M9", 244.200, 223.500],
  ["M9", 265.800, 14.100],
  ["M9", 265.800, 21.600],
  ["M9", 265.800, 29.100],
  ["M9", 265.800, 57.300],
  ["M9", 265.800, 64.800],
  ["M9", 265.800, 72.300],
  ["M9", 265.800, 100.500],
  ["M9", 265.800, 108.000],
  ["M9", 265.800, 115.500],
  ["M9", 265.800, 143.700],
  ["M9", 265.800, 151.200],
  ["M9", 265.800, 158.700],
  ["M9", 265.800, 186.900],
  ["M9", 265.800, 194.400],
  ["M9", 265.800, 201.900],
  ["M9", 287.400, 35.700],
  ["M9", 287.400, 43.200],
  ["M9", 287.400, 50.700],
  ["M9", 287.400, 78.900],
  ["M9", 287.400, 86.400],
  ["M9", 287.400, 93.900],
  ["M9", 287.400, 122.100],
  ["M9", 287.400, 129.600],
  ["M9", 287.400, 137.100],
  ["M9", 287.400, 165.300],
  ["M9", 287.400, 172.800],
  ["M9", 287.400, 180.300],
  ["M9", 287.400, 208.500],
  ["M9", 287.400, 216.000],
  ["M9", 287.400, 223.500],
]
# VSS: 70 bumps
sources.VSS = [
  ["M9", 4.000, 35.700],
  ["M9", 4.000, 43.200],
  ["M9", 4.000, 50.700],
  ["M9", 4.000, 78.900],
  ["M9", 4.000, 86.400],
  ["M9", 4.000, 93.900],
  ["M9", 4.000, 122.100],
  ["M9", 4.000, 129.600],
  ["M9", 4.000, 137.100],
  ["M9", 4.000, 165.300],
  ["M9", 4.000, 172.800],
  ["M9", 4.000, 180.300],
  ["M9", 4.000, 208.500],
  ["M9", 4.000, 216.000],
  ["M9", 4.000, 223.500],
  ["M9", 25.600, 14.100],
  ["M9", 25.600, 21.600],
  ["M9", 25.600, 29.100],
  ["M9", 25.600, 57.300],
  ["M9", 25.600, 64.800],
  ["M9", 25.600, 72.300],
  ["M9", 25.600, 100.500],
  ["M9", 25.600, 108.000],
  ["M9", 25.600, 115.500],
  ["M9", 25.600, 143.700],
  ["M9", 25.600, 151.200],
  ["M9", 25.600, 158.700],
  ["M9", 25.600, 186.900],
  ["M9", 25.600, 194.400],
  ["M9", 25.600, 201.900],
  ["M9", 47.200, 35.700],
  ["M9", 47.200, 43.200],
  ["M9", 47.200, 50.700],
  ["M9", 47.200, 78.900],
  ["M9", 47.200, 86.400],
  ["M9", 47.200, 93.900],
  ["M9", 47.200, 122.100],
  ["M9", 47.200, 129.600],
  ["M9", 47.200, 137.100],
  ["M9", 47.200, 165.300],
  ["M9", 47.200, 172.800],
  ["M9", 47.200, 180.300],
  ["M9", 47.200, 208.500],
  ["M9", 47.200, 216.000],
  ["M9", 47.200, 223.500],
  ["M9", 68.800, 14.100],
  ["M9", 68.800, 21.600],
  ["M9", 68.800, 29.100],
  ["M9", 68.800, 57.300],
  ["M9", 68.800, 64.800],
  ["M9", 68.800, 72.300],
  ["M9", 68.800, 100.500],
  ["M9", 68.800, 108.000],
  ["M9", 68.800, 115.500],
  ["M9", 68.800, 143.700],
  ["M9", 68.800, 151.200],
  ["M9", 68.800, 158.700],
  ["M9", 68.800, 186.900],
  ["M9", 68.800, 194.400],
  ["M9", 68.800, 201.900],
  ["M9", 90.400, 35.700],
  ["M9", 90.400, 43.200],
  ["M9", 90.400, 50.700],
  ["M9", 90.400, 78.900],
  ["M9", 90.400, 86.400],
  ["M9", 90.400, 93.900],
  ["M9", 90.400, 122.100],
  ["M9", 90.400, 129.600],
  ["M9", 90.400, 137.100],
  ["M9", 90.400, 165.300],
  ["M9", 90.400, 172.800],
  ["M9", 90.400, 180.300],
  ["M9", 90.400, 208.500],
  ["M9", 90.400, 216.000],
  ["M9", 90.400, 223.500],
  ["M9", 112.000, 14.100],
  ["M9", 112.000, 21.600],
  ["M9", 112.000, 29.100],
  ["M9", 112.000, 57.300],
  ["M9", 112.000, 64.800],
  ["M9", 112.000, 72.300],
  ["M9", 112.000, 100.500],
  ["M9", 112.000, 108.000],
  ["M9", 112.000, 115.500],
  ["M9", 112.000, 143.700],
  ["M9", 112.000, 151.200],
  ["M9", 112.000, 158.700],
  ["M9", 112.000, 186.900],
  ["M9", 112.000, 194.400],
  ["M9", 112.000, 201.900],
  ["M9", 133.600, 35.700],
  ["M9", 133.600, 43.200],
  ["M9", 133.600, 50.700],
  ["M9", 133.600, 78.900],
  ["M9", 133.600, 86.400],
  ["M9", 133.600, 93.900],
  ["M9", 133.600, 122.100],
  ["M9", 133.600, 129.600],
  ["M9", 133.600, 137.100],
  ["M9", 133.600, 165.300],
  ["M9", 133.600, 172.800],
  ["M9", 133.600, 180.300],
  ["M9", 133.600, 208.500],
  ["M9", 133.600, 216.000],
  ["M9", 133.600, 223.500],
  ["M9", 155.200, 14.100],
  ["M9", 155.200, 21.600],
  ["M9", 155.200, 29.100],
  ["M9", 155.200, 57.300],
  ["M9", 155.200, 64.800],
  ["M9", 155.200, 72.300],
  ["M9", 155.200, 100.500],
  ["M9", 155.200, 108.000],
  ["M9", 155.200, 115.500],
  ["M9", 155.200, 143.700],
  ["M9", 155.200, 151.200],
  ["M9", 155.200, 158.700],
  ["M9", 155.200, 186.900],
  ["M9", 155.200, 194.400],
  ["M9", 155.200, 201.900],
  ["M9", 176.800, 35.700],
  ["M9", 176.800, 43.200],
  ["M9", 176.800, 50.700],
  ["M9", 176.800, 78.900],
  ["M9", 176.800, 86.400],
  ["M9", 176.800, 93.900],
  ["M9", 176.800, 122.100],
  ["M9", 176.800, 129.600],
  ["M9", 176.800, 137.100],
  ["M9", 176.800, 165.300],
  ["M9", 176.800, 172.800],
  ["M9", 176.800, 180.300],
  ["M9", 176.800, 208.500],
  ["M9", 176.800, 216.000],
  ["M9", 176.800, 223.500],
  ["M9", 198.400, 14.100],
  ["M9", 198.400, 21.600],
  ["M9", 198.400, 29.100],
  ["M9", 198.400, 57.300],
  ["M9", 198.400, 64.800],
  ["M9", 198.400, 72.300],
  ["M9", 198.400, 100.500],
  ["M9", 198.400, 108.000],
  ["M9", 198.400, 115.500],
  ["M9", 198.400, 143.700],
  ["M9", 198.400, 151.200],
  ["M9", 198.400, 158.700],
  ["M9", 198.400, 186.900],
  ["M9", 198.400, 194.400],
  ["M9", 198.400, 201.900],
  ["M9", 220.000, 35.700],
  ["M9", 220.000, 43.200],
  ["M9", 220.000, 50.700],
  ["M9", 220.000, 78.900],
  ["M9", 220.000, 86.400],
  ["M9", 220.000, 93.900],
  ["M9", 220.000, 122.100],
  ["M9", 220.000, 129.600],
  ["M9", 220.000, 137.100],
  ["M9", 220.000, 165.300],
  ["M9", 220.000, 172.800],
  ["M9", 220.000, 180.300],
  ["M9", 220.000, 208.500],
  ["M9", 220.000, 216.000],
  ["M9", 220.000, 223.500],
  ["M9", 241.600, 14.100],
  ["M9", 241.600, 21.600],
  ["M9", 241.600, 29.100],
  ["M9", 241.600, 57.300],
  ["M9", 241.600, 64.800],
  ["M9", 241.600, 72.300],
  ["M9", 241.600, 100.500],
  ["M9", 241.600, 108.000],
  ["M9", 241.600, 115.500],
  ["M9", 241.600, 143.700],
  ["M9", 241.600, 151.200],
  ["M9", 241.600, 158.700],
  ["M9", 241.600, 186.900],
  ["M9", 241.600, 194.400],
  ["M9", 241.600, 201.900],
  ["M9", 263.200, 35.700],
  ["M9", 263.200, 43.200],
  ["M9", 263.200, 50.700],
  ["M9", 263.200, 78.900],
  ["M9", 263.200, 86.400],
  ["M9", 263.200, 93.900],
  ["M9", 263.200, 122.100],
  ["M9", 263.200, 129.600],
  ["M9", 263.200, 137.100],
  ["M9", 263.200, 165.300],
  ["M9", 263.200, 172.800],
  ["M9", 263.200, 180.300],
  ["M9", 263.200, 208.500],
  ["M9", 263.200, 216.000],
  ["M9", 263.200, 223.500],
  ["M9", 284.800, 14.100],
  ["M9", 284.800, 21.600],
  ["M9", 284.800, 29.100],
  ["M9", 284.800, 57.300],
  ["M9", 284.800, 64.800],
  ["M9", 284.800, 72.300],
  ["M9", 284.800, 100.500],
  ["M9", 284.800, 108.000],
  ["M9", 284.800, 115.500],
  ["M9", 284.800, 143.700],
  ["M9", 284.800, 151.200],
  ["M9", 284.800, 158.700],
  ["M9", 284.800, 186.900],
  ["M9", 284.800, 194.400],
  ["M9", 284.800, 201.900],
]

# The tile's power counts from its own sign-off run, which must be a run on this GDS: without the
# report the power check fails, where it would count each tile at 0 mW (run second-base).
[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/final/cpr_tile.gds"
report = "build/signoff/cpr_tile/report.json"
lib = { slow = "build/cpr_tile/views/cpr_tile_ss.lib", typical = "build/cpr_tile/views/cpr_tile_tt.lib", fast = "build/cpr_tile/views/cpr_tile_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "build/cpr/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched by location in the layout flow"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets of the core and the APB side, released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.set_req", "u_apb.acc_req", "u_apb.enable"]
reason = "four-phase requests and the enable level from the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.set_ack", "u_link.acc_ack", "u_seq.core_in_reset", "u_seq.port_open"]
reason = "acknowledges and core status levels to the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb.set_data", "u_apb.acc_write", "u_apb.acc_status", "u_apb.acc_entry", "u_apb.acc_high", "u_apb.acc_wdata"]
reason = "held stable while the request is high; loaded behind a gate enabled from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link.acc_rdata"]
reason = "held stable while the acknowledge is high; selected from the acknowledge synchronizer"
