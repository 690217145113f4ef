# Saar-CPR

Saar-CPR is the carrier phase recovery block of one subcarrier of a coherent
optical DSP, built as a hard macro on ASAP7 at 1.35 GHz. It takes 48
dual-polarization 4D symbols a cycle (a 1,536-bit valid-only stream) from the
equalizer on the south edge, removes the common carrier phase with an 18-cycle
decision-directed loop over 16 tiles, corrects quarter-turn cycle slips span by
span from known pilots, and hands the stream to the FEC demapper on the north
edge. It is configured over APB3 on its own 200 MHz clock.

![Routed top: 16 tiles, one row of 24 buffer SRAMs with the pilot store](doc/images/cpr_route.png)

The design is **not signed off**. Release 1.0 is commit ababbfb
(`doc/release.rst`): both levels routed to GDS, a whole sign-off run of each
from `make signoff` on a clean checkout, the tile passing (`SIGNOFF PASS
cpr_tile`) and the top's `signoff run --release` passing 29 checks and failing
the die-area goals alone (`runs/2026-12-23-release-1.0.rst`).

After the release the tile's port budgets were derived again from the routed
top, the tiles' settings copies moved next to their pins and the repair after
the clock tree given a setup margin (`runs/2026-12-23-tile-budgets.rst`). The
table below is of that layout, commit 7f1269f: the tile's whole sign-off run
passes, and the top's ends SIGNOFF OPEN with only the die-area goals open.
These two runs were made one after the other on the build of that layout, with
`--record`; `make signoff` from a clean checkout and `--release` runs were not
repeated for it.
The die area misses its goals: 72,897 um2 against the
locked 67,951 um2 and the 65,005 um2 that the same rule gives after the span
buffer went from 32 to 24 SRAMs, with the top's starting utilization at 29.4%
against 62%. Four layouts were tried (`runs/2026-12-23-top-outline.rst`), and
both items stay in `signoff/pending`. The RTL is frozen at commit 0adc83d
(specification, section RTL freeze).

## Targets and results

Figures are at SS, 0.63 V, 100 C unless a row says otherwise, and clock
arrivals include the 5% late derate. Figures that rest on the SRAMs'
typical-only view are estimates. Each row names the run (a record in `runs/`,
or the make target) and the commit that made it. The layout of both levels is
that of commit 7f1269f; the outline is that of 37fd94e.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock, tile | 740.7 ps | setup +12.98 ps (SS), hold +18.3 ps (FF) | tile-budgets, 7f1269f | met, signed off |
| core clock, top alone | 740.7 ps | setup +12.03 ps (func, SS), hold +17.99 ps | tile-budgets, 7f1269f | met |
| core clock, flat | 740.7 ps | setup +12.4 ps (SS), hold +15.3 ps (FF), both modes | `make flat-timing`, 7f1269f | met |
| tile port budgets | the specification's shares | every port group within its share, `in_sin` closest at 403.8 of 407.4 ps | `make flat-budgets`, 7f1269f | met |
| loop latency | 20 cycles | 18 cycles (bench run `latency`) | `make loop-latency`, 7f1269f | met |
| throughput | 48 symbols a cycle | 48 (bench run `full`) | tile-budgets, 7f1269f | met |
| insertion delay | 650 ps | 599.7 ps SS, 348.0 ps FF (flat, every clk sink) | `make flat-clock`, 7f1269f | met |
| skew | 120 ps | 72.0 ps SS, 46.1 ps FF (flat, every clk sink) | `make flat-clock`, 7f1269f | met |
| starting utilization | tile 70%, top 62% | tile 71.4%; top 29.4% at the floorplan | own check, 7f1269f | top missed |
| outline | 67,951 um2 locked, 65,005 um2 by the rule | 72,897 um2 (318.384 x 228.960 um, 1.39 to 1) | top-outline, 37fd94e | missed |
| channels | 10 um | 2.16 um between columns, 3.024 um at the edges, 9.99 um between rows | top-outline, 37fd94e | met |
| SLVT share | 35% | tile 21.4%, top 0.0%, block 17.6% (final databases) | own check, 7f1269f | met |
| gated flops | 92% | tile 99.4%, top 99.0% | own check, 7f1269f | met |
| routing layers | tile M1-M6, top M7, M8-M9 supply | as stated, router clean at both levels | tile-budgets, 7f1269f | met |
| static IR drop | 0.8% tile, 2.2% top | tile 0.15%; top 1.63% (VDD), 1.62% (VSS) with the assumed bump map | tile-budgets, 7f1269f | met |
| idle power | 15% of full load | 4.14% (standard cells with the clock tree, 9.7 of 233.7 mW) | `make power`, 7f1269f | met |
| half-load power | 58% of full load | 54.12% (223.2 of 412.4 mW, SRAMs included as estimates) | `make power`, 7f1269f | met |
| placed cells, all levels | about 340,000 | about 311,600: 16 x 15,978 routed tile cells and 55,962 top cells, without fill and taps | own check, 7f1269f | met within the sizing rule (specification, section Sizing) |

Our own scripts cover what sign-off does not measure: scan shift through every
chain, the four-state reset run, flat timing, clock arrival and the tile's port
budgets across the hierarchy, utilization, SLVT share, gated flops, loop
latency and the power ratios. Each is seen to fail once on a bad input (`make checks flat-fault
power-fault loop-latency-fault handoff-compare-fault`).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `rtl/`, `macros/` | the RTL, one module per file, and models of the two SRAM macros |
| `model/`, `tests/` | the bit-exact reference model, its case generator and cases, unit benches, fault scripts |
| `tb/` | the top-level bench (fourteen runs) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement and clock scripts of both levels |
| `scripts/` | our own checks: floorplan, scan shift, four-state reset, SLVT share, gated flops, utilization, flat timing and clock, power, loop latency, the bump map |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The project needs the `signoff` command, the tools listed in `tools/README.rst`,
Verilator and Python 3.

    make test                 # model unit tests and the bench on the RTL
    make unit-tests           # unit benches of the tile, control, span and top units
    make place-tile final-tile views-tile
    make place-top final-top views-top
    make check-floorplan checks checks-top
    make flat-timing flat-clock flat-budgets power loop-latency
    make eq-tile eq-top       # equivalence of the last netlists with the RTL
    make signoff              # every level to GDS, both whole sign-off runs, our scripts
    make handoff              # GDS, LEF, Liberty by corner, netlists, SPEF and SDC in build/handoff
    make doc-images           # the layout pictures in doc/images, from the last layouts

`build/` holds every result and is rebuilt from the committed files.
