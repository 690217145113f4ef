include = "signoff/cpr.limits.toml"
design = "designs/cpr.json"
patience = 4

[files]
synth = "build/cpr/synth/cpr.v"
def = "build/cpr/final/cpr.def"
gds = "build/cpr/final/cpr.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

[power]
# The bump map that the integration notes assume, one bump a 43.2 um pitch and net, staggered.
# Written by scripts/power_grid/bump_sources.py from the floorplan DEF: three feed points a bump
# on its own net's M9 strap, over the height of the pad.
# VDD: 48 bumps, 8 columns by 6 rows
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
  ["M9", 6.600, 230.100],
  ["M9", 6.600, 237.600],
  ["M9", 6.600, 245.100],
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
  ["M9", 49.800, 230.100],
  ["M9", 49.800, 237.600],
  ["M9", 49.800, 245.100],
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
  ["M9", 93.000, 230.100],
  ["M9", 93.000, 237.600],
  ["M9", 93.000, 245.100],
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
  ["M9", 136.200, 230.100],
  ["M9", 136.200, 237.600],
  ["M9", 136.200, 245.100],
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
  ["M9", 179.400, 230.100],
  ["M9", 179.400, 237.600],
  ["M9", 179.400, 245.100],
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
  ["M9", 222.600, 230.100],
  ["M9", 222.600, 237.600],
  ["M9", 222.600, 245.100],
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
  ["M9", 265.800, 230.100],
  ["M9", 265.800, 237.600],
  ["M9", 265.800, 245.100],
  ["M9", 309.000, 14.100],
  ["M9", 309.000, 21.600],
  ["M9", 309.000, 29.100],
  ["M9", 309.000, 57.300],
  ["M9", 309.000, 64.800],
  ["M9", 309.000, 72.300],
  ["M9", 309.000, 100.500],
  ["M9", 309.000, 108.000],
  ["M9", 309.000, 115.500],
  ["M9", 309.000, 143.700],
  ["M9", 309.000, 151.200],
  ["M9", 309.000, 158.700],
  ["M9", 309.000, 186.900],
  ["M9", 309.000, 194.400],
  ["M9", 309.000, 201.900],
  ["M9", 309.000, 230.100],
  ["M9", 309.000, 237.600],
  ["M9", 309.000, 245.100],
]
# VSS: 35 bumps, 7 columns by 5 rows
sources.VSS = [
  ["M9", 25.600, 35.700],
  ["M9", 25.600, 43.200],
  ["M9", 25.600, 50.700],
  ["M9", 25.600, 78.900],
  ["M9", 25.600, 86.400],
  ["M9", 25.600, 93.900],
  ["M9", 25.600, 122.100],
  ["M9", 25.600, 129.600],
  ["M9", 25.600, 137.100],
  ["M9", 25.600, 165.300],
  ["M9", 25.600, 172.800],
  ["M9", 25.600, 180.300],
  ["M9", 25.600, 208.500],
  ["M9", 25.600, 216.000],
  ["M9", 25.600, 223.500],
  ["M9", 68.800, 35.700],
  ["M9", 68.800, 43.200],
  ["M9", 68.800, 50.700],
  ["M9", 68.800, 78.900],
  ["M9", 68.800, 86.400],
  ["M9", 68.800, 93.900],
  ["M9", 68.800, 122.100],
  ["M9", 68.800, 129.600],
  ["M9", 68.800, 137.100],
  ["M9", 68.800, 165.300],
  ["M9", 68.800, 172.800],
  ["M9", 68.800, 180.300],
  ["M9", 68.800, 208.500],
  ["M9", 68.800, 216.000],
  ["M9", 68.800, 223.500],
  ["M9", 112.000, 35.700],
  ["M9", 112.000, 43.200],
  ["M9", 112.000, 50.700],
  ["M9", 112.000, 78.900],
  ["M9", 112.000, 86.400],
  ["M9", 112.000, 93.900],
  ["M9", 112.000, 122.100],
  ["M9", 112.000, 129.600],
  ["M9", 112.000, 137.100],
  ["M9", 112.000, 165.300],
  ["M9", 112.000, 172.800],
  ["M9", 112.000, 180.300],
  ["M9", 112.000, 208.500],
  ["M9", 112.000, 216.000],
  ["M9", 112.000, 223.500],
  ["M9", 155.200, 35.700],
  ["M9", 155.200, 43.200],
  ["M9", 155.200, 50.700],
  ["M9", 155.200, 78.900],
  ["M9", 155.200, 86.400],
  ["M9", 155.200, 93.900],
  ["M9", 155.200, 122.100],
  ["M9", 155.200, 129.600],
  ["M9", 155.200, 137.100],
  ["M9", 155.200, 165.300],
  ["M9", 155.200, 172.800],
  ["M9", 155.200, 180.300],
  ["M9", 155.200, 208.500],
  ["M9", 155.200, 216.000],
  ["M9", 155.200, 223.500],
  ["M9", 198.400, 35.700],
  ["M9", 198.400, 43.200],
  ["M9", 198.400, 50.700],
  ["M9", 198.400, 78.900],
  ["M9", 198.400, 86.400],
  ["M9", 198.400, 93.900],
  ["M9", 198.400, 122.100],
  ["M9", 198.400, 129.600],
  ["M9", 198.400, 137.100],
  ["M9", 198.400, 165.300],
  ["M9", 198.400, 172.800],
  ["M9", 198.400, 180.300],
  ["M9", 198.400, 208.500],
  ["M9", 198.400, 216.000],
  ["M9", 198.400, 223.500],
  ["M9", 241.600, 35.700],
  ["M9", 241.600, 43.200],
  ["M9", 241.600, 50.700],
  ["M9", 241.600, 78.900],
  ["M9", 241.600, 86.400],
  ["M9", 241.600, 93.900],
  ["M9", 241.600, 122.100],
  ["M9", 241.600, 129.600],
  ["M9", 241.600, 137.100],
  ["M9", 241.600, 165.300],
  ["M9", 241.600, 172.800],
  ["M9", 241.600, 180.300],
  ["M9", 241.600, 208.500],
  ["M9", 241.600, 216.000],
  ["M9", 241.600, 223.500],
  ["M9", 284.800, 35.700],
  ["M9", 284.800, 43.200],
  ["M9", 284.800, 50.700],
  ["M9", 284.800, 78.900],
  ["M9", 284.800, 86.400],
  ["M9", 284.800, 93.900],
  ["M9", 284.800, 122.100],
  ["M9", 284.800, 129.600],
  ["M9", 284.800, 137.100],
  ["M9", 284.800, 165.300],
  ["M9", 284.800, 172.800],
  ["M9", 284.800, 180.300],
  ["M9", 284.800, 208.500],
  ["M9", 284.800, 216.000],
  ["M9", 284.800, 223.500],
]

[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/final/cpr_tile.gds"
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
