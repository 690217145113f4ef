# Saar-CPR

Saar-CPR is the carrier phase recovery block of one subcarrier of a coherent
optical DSP, built as a hard macro on ASAP7 at 1.35 GHz. It takes 48
dual-polarization 4D symbols a cycle (a 1,536-bit valid-only stream) from the
equalizer on the south edge, removes the common carrier phase with an 18-cycle
decision-directed loop over 16 tiles, corrects quarter-turn cycle slips span by
span from known pilots, and hands the stream to the FEC demapper on the north
edge. It is configured over APB3 on its own 200 MHz clock.

![Routed top: 16 tiles, one row of 24 buffer SRAMs with the pilot store](doc/images/cpr_route.png)

The design is **not signed off**. Release 1.2 (`doc/release.rst`) is release
1.1's layout with the status counts ECO, which adds slip and lock-loss counts
to `STATUS` (`doc/eco.rst`). The ECO is a patch (`eco/status_counts.patch`)
that make applies to a copy of the sources, and a scripted stage on release
1.1's routed top (`flow/cpr_eco`), so that release 1.1 still rebuilds exactly.
`make signoff` on a clean checkout of f77a0c8 gave `SIGNOFF PASS cpr_tile`,
`SIGNOFF OPEN cpr`, and for `cpr_eco` a miss of its recorded power figure
alone, which had been taken from a working build; with the figure recorded
from the clean build (9af7d5a) the whole run of `cpr_eco` on that build gave
`SIGNOFF OPEN`. At both tops every check passes but the die-area goal,
`[frozen]` included, and our own scripts pass but the top's utilization
(`runs/2026-12-24-release-1.2.rst`). Both misses stand in
`signoff/pending`. The die is 68,743 um2 against the locked 65,005 um2, and the
top's cells fill 39.2% of the area left to them at the floorplan against 62%.
Five layouts were tried (`runs/2026-12-23-top-outline.rst`,
`runs/2026-12-23-top-abutted.rst`). At the goal's outline the top's own cells,
which grow from 3,991 um2 after synthesis to 6,750 um2 routed, would overfill
the area left to them (`runs/2026-12-23-top-area.rst`). Release 1.1's design
files are those of commit 12ebf72, and release 1.0 is commit ababbfb. The RTL of both is frozen at commit
0adc83d (specification, section RTL freeze).

## Targets and results

Figures are at SS, 0.63 V, 100 C unless a row says otherwise, and clock
arrivals include the 5% late derate. Figures that rest on the SRAMs'
typical-only view are estimates. Each row names the run (a record in `runs/`,
or the make target) and the commit that made it. Every figure is of release
1.2, which `make signoff` built from a clean checkout of f77a0c8 (the ECO'd
top's final DEF md5 70c9b17c78d3; release 1.1's top rebuilt with md5
f6aaf38cd248). `release-1.2` is `runs/2026-12-24-release-1.2.rst`.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock, tile | 740.7 ps | setup +14.86 ps (SS), hold +18.36 ps (FF) | release-1.2, f77a0c8 | met, signed off |
| core clock, top alone | 740.7 ps | setup +22.65 ps (func, SS), hold +3.94 ps (FF) | release-1.2, f77a0c8 | met |
| core clock, flat | 740.7 ps | setup +13.1 ps (SS), hold +3.9 ps (FF), both modes | `make eco-checks`, f77a0c8 | met |
| tile port budgets | the specification's shares | every port group within its share, `out_err` closest at 479.3 of 518.5 ps | `make eco-checks`, f77a0c8 | met |
| loop latency | 20 cycles | 18 cycles (bench run `latency`, patched copy) | `make eco-checks`, f77a0c8 | met |
| throughput | 48 symbols a cycle | 48 (bench run `full`) | release-1.2, f77a0c8 | met |
| insertion delay | 650 ps | 625.6 ps SS, 374.7 ps FF (flat, every clk sink) | `make eco-checks`, f77a0c8 | met |
| skew | 120 ps | 67.2 ps SS, 57.5 ps FF (flat, every clk sink) | `make eco-checks`, f77a0c8 | met |
| starting utilization | tile 70%, top 62% | tile 71.4%; top 39.2% at the floorplan | own check, f77a0c8 | top missed |
| outline | 65,005 um2 (locked) | 68,743 um2 (300.240 x 228.960 um, 1.31 to 1) | top-abutted, d770e47 | missed |
| channels | 10 um | tile columns abut; 3.024 um at the west edge; 9.99 um between the rows, which holds logic | top-abutted, d770e47 | met |
| SLVT share | 35% | tile 20.4%, top 0.0%, block 17.2% (final databases) | `make eco-checks`, f77a0c8 | met |
| gated flops | 92% | tile 99.4%, top 98.9% | own checks, f77a0c8 | met |
| routing layers | tile M1-M6, top M7, M8-M9 supply | as stated, router clean at both levels | release-1.2, f77a0c8 | met |
| static IR drop | 0.8% tile, 2.2% top | tile 0.14%; top 1.49% (VDD), 1.81% (VSS) with the assumed bump map | release-1.2, f77a0c8 | met |
| idle power | 15% of full load | 4.27% (standard cells with the clock tree) | `make eco-checks`, f77a0c8 | met |
| half-load power | 58% of full load | 54.20% (SRAMs included as estimates) | `make eco-checks`, f77a0c8 | met |
| placed cells, all levels | about 340,000 | about 304,600: 16 x 16,017 routed tile cells and 48,303 top cells, without fill and taps | own check and ECO stage, f77a0c8 | met within the sizing rule (specification, section Sizing) |
| ECO bounds | the ECO plan's targets | 152 cells added (250), 40 removed (60), 0 resized or moved, 525 nets rerouted (1,500) | release-1.2, f77a0c8 | met |

Our own scripts cover what sign-off does not measure: scan shift through every
chain, the four-state reset run, flat timing, clock arrival and the tile's port
budgets across the hierarchy, utilization, SLVT share, gated flops, loop
latency and the power ratios. Each is seen to fail once on a bad input (`make checks flat-fault
power-fault loop-latency-fault handoff-compare-fault`).
`make eco-checks` runs the same scripts on the ECO'd top.

CI (`.ci/run`) runs the README's test command, sign-off of function and layout
at both levels and of the ECO, the flow at full size through routing, the ECO
stage and the equivalence checks. It leaves out the ECO's views, DRC and LVS
and our own scripts on the ECO'd top, which `make signoff` runs.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `rtl/`, `macros/` | the RTL, one module per file, and models of the two SRAM macros |
| `model/`, `tests/` | the bit-exact reference model, its case generator and cases, unit benches, fault scripts |
| `tb/` | the top-level bench (fourteen runs) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement and clock scripts of both levels, and the status counts ECO stage (`flow/cpr_eco`) |
| `eco/` | the status counts patch, which make applies to a copy of the sources in `build/cpr_eco/src` |
| `scripts/` | our own checks: floorplan, scan shift, four-state reset, SLVT share, gated flops, utilization, flat timing and clock, power, loop latency, the bump map, the top's area by origin |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The project needs the `signoff` command, the tools listed in `tools/README.rst`,
Verilator and Python 3.

    make test                 # model unit tests and the bench on the RTL
    make unit-tests           # unit benches, and top-level benches of the settings copies and STATUS
    make place-tile final-tile views-tile
    make place-top final-top views-top
    make check-floorplan checks checks-top
    make flat-timing flat-clock flat-budgets power loop-latency
    make area-table           # the top's cell area by origin at every layout stage
    make eq-tile eq-top       # equivalence of the last netlists with the RTL
    make eco-top final-eco views-eco   # the status counts ECO on release 1.1's final top
    make eco-test eco-unit-tests       # model, bench and checker unit bench of the patched copy
    make eco-checks eq-eco    # our scripts and the equivalence check on the ECO'd top
    make signoff              # every level to GDS, the ECO included, three whole sign-off runs, our scripts
    make handoff              # GDS, LEF, Liberty by corner, netlists, SPEF and SDC in build/handoff
    make doc-images           # the layout pictures in doc/images, from the last layouts

`build/` holds every result and is rebuilt from the committed files.
