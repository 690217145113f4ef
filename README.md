# Saar-CPR

Saar-CPR is the carrier phase recovery block of one subcarrier of a coherent
optical DSP, built as a hard macro on ASAP7 at 1.35 GHz. It takes 48
dual-polarization 4D symbols a cycle (a 1,536-bit valid-only stream) from the
equalizer on the south edge, removes the common carrier phase with an 18-cycle
decision-directed loop over 16 tiles, corrects quarter-turn cycle slips span by
span from known pilots, and hands the stream to the FEC demapper on the north
edge. It is configured over APB3 on its own 200 MHz clock.

![Placed top: 16 tiles, 32 buffer SRAMs and the pilot store](doc/images/cpr_place.png)

The design is **not signed off**. The tile passes the whole sign-off run
(`SIGNOFF PASS cpr_tile`, runs/2026-12-22-tile-signoff.rst). The top is placed at
full size and has its planned clock tree. Its global routing overflows in the
3 um channels (a trial that blocks them came down to 213 tracks, at a cost in
timing that keeps it out of the landed flow), and the whole sign-off run is
still to come. The open items stand in `signoff/pending` and below.

## Targets and results

Figures are at SS, 0.63 V, 100 C unless a row says otherwise. Figures that rest
on the SRAMs' typical-only view are estimates. Each row names the run (a
record in `runs/`) and the commit that made it.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock, tile | 740.7 ps | +6.0 ps setup (SS), +16.4 ps hold (FF) | tile-signoff | met, signed off |
| core clock, top | 740.7 ps | +11.5 ps placed, ideal clocks; -12.2 ps after the tree | top-lanes3-place, top-lanes3-clock-tree | open |
| loop latency | 20 cycles | 18 cycles (bench run `latency`) | bench, 234eaef | met |
| throughput | 32 symbols a cycle | 48 (bench run `full`) | bench, aef6056 | met |
| insertion delay | 650 ps | tile 182 ps; top 474 to 645 ps with the planned trunk and H-tree, before routing | top-lanes3-clock-tree | met at the tree stage |
| skew | 120 ps | tile 21 ps; top 103 ps, or 171 ps counting the root gate's enable register, clocked 68 ps early on purpose | top-lanes3-clock-tree | open |
| starting utilization | tile 70%, top 62% | tile 70.7%; top 23.4% (32.0% placed) | own check, 78b376c | top missed |
| channels | 10 um | 3.02 um between columns, 3.51 um between rows | top-lanes3-place | met |
| SLVT share | 35% | tile 23.2% (routed), top 0.0% (placed) | own check, 78b376c | met so far |
| gated flops | 92% | tile 99.4%, top 98.9% | own check, 78b376c | met |
| routing layers | tile M1-M6, top M7, M8-M9 supply | tile routed M1-M6; top not routed | tile-three-lanes | tile only |
| static IR drop | 0.8% tile, 2.2% top | tile 0.14%; top not run | tile-signoff | tile met |
| idle power | 15% of full load | not measured | | open |
| half-load power | 58% of full load | not measured | | open |
| placed cells, all levels | about 340,000 | 277,649 (16 x 14,541 + 44,993, without taps and macros) | tile-three-lanes, top-lanes3-place | see Sizing |

Sign-off runs so far: the whole run passes at the tile (26 checks, DRC and LVS
included); at the top `--only lock,design,bench,coverage,mutants` passes
(coverage 99.1% of lines and 98.9% of branches, mutants 29 of 30 and 19 of 20
in control logic) and `--early` is partial and clean. Misses of our own checks
stand in `signoff/pending`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `rtl/`, `macros/` | the RTL, one module per file, and models of the two SRAM macros |
| `model/`, `tests/` | the bit-exact reference model, its case generator and cases, unit benches, fault scripts |
| `tb/` | the top-level bench (twelve runs) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement and clock scripts of both levels |
| `scripts/` | our own checks: floorplan, scan shift, four-state reset, SLVT share, gated flops, utilization |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The project needs the `signoff` command, the tools listed in `tools/README.rst`,
Verilator and Python 3.

    make test                 # model unit tests and the bench on the RTL
    make unit-tests           # unit benches of the tile, control, span and top units
    make place-tile final-tile views-tile
    make place-top
    make check-floorplan checks
    make eq-tile eq-top       # equivalence of the last netlists with the RTL
    signoff run signoff/cpr.toml --only lock,design,bench,mutants

`build/` holds every result and is rebuilt from the committed files.
