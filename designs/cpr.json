{
 "top": "cpr",
 "files": [
  "rtl/cpr_pkg.sv",
  "rtl/cpr_clock_gate.sv",
  "rtl/cpr_sync.sv",
  "rtl/cpr_reset_sync.sv",
  "rtl/cpr_rotator.sv",
  "rtl/cpr_slicer.sv",
  "rtl/cpr_detector.sv",
  "rtl/cpr_tile.sv",
  "rtl/cpr_ram_1r1w_128x64.sv",
  "rtl/cpr_ram_1p_128x64.sv",
  "rtl/cpr_reduce.sv",
  "rtl/cpr_loop.sv",
  "rtl/cpr_span.sv",
  "rtl/cpr_checker.sv",
  "rtl/cpr_apb.sv",
  "rtl/cpr_seq.sv",
  "rtl/cpr_link.sv",
  "rtl/cpr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cpr_tb",
  "files": [
   "tb/cpr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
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
 "macros": [
  "cpr_tile",
  "fakeregfile_128x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cpr/config.mk",
  "sdc": [
   "constraints/cpr_func.sdc"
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
