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

[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/final/cpr_tile.gds"
lib = { slow = "build/cpr_tile/views/cpr_tile_ss.lib", typical = "build/cpr_tile/views/cpr_tile_tt.lib", fast = "build/cpr_tile/views/cpr_tile_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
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
