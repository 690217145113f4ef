{
 "top": "cpr_tile",
 "files": [
  "rtl/cpr_pkg.sv",
  "rtl/cpr_clock_gate.sv",
  "rtl/cpr_rotator.sv",
  "rtl/cpr_slicer.sv",
  "rtl/cpr_detector.sv",
  "rtl/cpr_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "in_clear",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "cpr_tb",
  "files": [
   "rtl/cpr_pkg.sv",
   "rtl/cpr_clock_gate.sv",
   "rtl/cpr_sync.sv",
   "rtl/cpr_reset_sync.sv",
   "rtl/cpr_rotator.sv",
   "rtl/cpr_slicer.sv",
   "rtl/cpr_detector.sv",
   "rtl/cpr_ram_1r1w_128x64.sv",
   "rtl/cpr_ram_1p_128x64.sv",
   "rtl/cpr_reduce.sv",
   "rtl/cpr_loop.sv",
   "rtl/cpr_span.sv",
   "rtl/cpr_checker.sv",
   "rtl/cpr_apb.sv",
   "rtl/cpr_seq.sv",
   "rtl/cpr_link.sv",
   "rtl/cpr.sv",
   "tb/cpr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "instance": "dut.column[0].row[0].u_tile",
  "plusargs": [
   "+test=full",
   "+test=half",
   "+test=idle",
   "+test=enable",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=both_resets",
   "+test=access",
   "+test=search",
   "+test=slips",
   "+test=table",
   "+test=latency"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/cpr_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/cpr_tile/config.mk",
  "sdc": [
   "constraints/cpr_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbols_per_cycle",
  "claimed": 48
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Small Logic-based Multipliers with Incomplete Sub-Multipliers for FPGAs"
  ]
 }
}
