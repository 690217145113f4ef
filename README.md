# Saar-CPR

Saar-CPR is the carrier phase recovery block of one subcarrier of a coherent
optical DSP, built as a hard macro on ASAP7 at 1.35 GHz. It takes 48
dual-polarization 4D symbols a cycle (a 1,536-bit valid-only stream) from the
equalizer on the south edge, removes the common carrier phase with an 18-cycle
decision-directed loop over 16 tiles, corrects quarter-turn cycle slips span by
span from known pilots, and hands the stream to the FEC demapper on the north
edge. It is configured over APB3 on its own 200 MHz clock.

![Routed top: 16 tiles, 32 buffer SRAMs and the pilot store](doc/images/cpr_route.png)

The design is **not signed off**. Both levels are routed to GDS and have had a
whole sign-off run. The tile passes it (`SIGNOFF PASS cpr_tile`). The top's run
passes 26 checks, DRC, clocks, static drop and gate-level runs among them, and
leaves three items that `signoff/pending` lists: one setup path 4.05 ps short
through the tile's timing view (flat timing of both levels meets it), the
outline goal of RTL freeze with the starting utilization (21.7% against 62%),
and an lvs item whose check does not see the taps inside the hardened tiles.
The RTL is frozen at commit 75cae7a (specification, section RTL freeze). The
runs are recorded in `runs/`, the sign-off runs in `runs/2026-12-23-signoff.rst`.

## Targets and results

Figures are at SS, 0.63 V, 100 C unless a row says otherwise, and clock
arrivals include the 5% late derate. Figures that rest on the SRAMs'
typical-only view are estimates. Each row names the run (a record in `runs/`)
and the commit of the layout that made it.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock, tile | 740.7 ps | setup +5.98 ps (SS), hold +16.4 ps (FF) | signoff, 673d328 | met, signed off |
| core clock, top alone | 740.7 ps | setup -4.05 ps on one path (func, SS), every other item met; hold +13.8 ps | signoff, 673d328 | open |
| core clock, flat | 740.7 ps | setup +3.3 ps (SS), hold +3.5 ps (FF), both modes | top-clock-closure, 673d328 | met |
| loop latency | 20 cycles | 18 cycles (bench run `latency`, `make loop-latency`) | rtl-freeze, 75cae7a | met |
| throughput | 32 symbols a cycle | 48 (bench run `full`) | signoff, 75cae7a | met |
| insertion delay | 650 ps | 641.2 ps SS, 366.7 ps FF (flat, every clk sink) | top-clock-closure, 673d328 | met |
| skew | 120 ps | 58.1 ps SS, 42.9 ps FF (flat, every clk sink) | top-clock-closure, 673d328 | met |
| starting utilization | tile 70%, top 62% | tile 70.7%; top 21.7% at the floorplan | own check, 673d328 | top missed |
| outline at RTL freeze | 67,951 um2 | 81,290 um2 (324.432 x 250.560 um) | rtl-freeze | missed |
| channels | 10 um | 3.024 um between columns, 5.670 um between rows | top-route | met |
| SLVT share | 35% | tile 19.4% (synthesized), top 0.0% | own check | met |
| gated flops | 92% | tile 99.4%, top 98.9% | own check | met |
| routing layers | tile M1-M6, top M7, M8-M9 supply | as stated, router clean at both levels | signoff, 673d328 | met |
| static IR drop | 0.8% tile, 2.2% top | tile met; top 1.91% with the assumed bump map | signoff, 673d328 | met |
| idle power | 15% of full load | 2.80% (7.8 of 277.8 mW, TT, SRAMs apart) | signoff (CI run of 1bd0b91) | met |
| half-load power | 58% of full load | 55.74% (154.8 mW) | signoff (CI run of 1bd0b91) | met |
| placed cells, all levels | about 340,000 | about 310,000: 16 x 15,886 routed tile cells and about 56,000 top cells after the tree, without fill and taps | top-clock-closure | met within the sizing rule (specification, section Sizing) |

Our own scripts cover what sign-off does not measure: scan shift through every
chain, the four-state reset run, flat timing and clock arrival across the
hierarchy, utilization, SLVT share, gated flops, loop latency and the power
ratios. Each is seen to fail once on a bad input (`make checks flat-fault
power-fault loop-latency-fault`).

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
    make flat-timing flat-clock power loop-latency
    make eq-tile eq-top       # equivalence of the last netlists with the RTL
    make signoff              # every level to GDS, both whole sign-off runs, our scripts

`build/` holds every result and is rebuilt from the committed files.
