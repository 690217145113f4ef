# Saar-CPR

Saar-CPR is the carrier phase recovery block of one subcarrier of a coherent
optical DSP, built as a hard macro on ASAP7 at 1.35 GHz and 1.4 GHz. It takes 48
dual-polarization 4D symbols a cycle (a 1,536-bit valid-only stream) from the
equalizer on the south edge, removes the common carrier phase with an 18-cycle
decision-directed loop over 16 tiles, corrects quarter-turn cycle slips span by
span from known pilots, and hands the stream to the FEC demapper on the north
edge. It is configured over APB3 on its own 200 MHz clock.

![Routed top of release 3.1 (make doc-images on the build of make signoff at a8be2b0): 16 tiles, one row of 24 buffer SRAMs with the pilot store](doc/images/cpr_route.png)

Release 3.1 (`doc/release.rst`) mends two faults of release 3.0's control: a
core reset alone with the subcarrier enabled restarted the loop with
`init_freq` = 0, and a pilot table written after the enable was never
searched. The enable now waits for the settings copy that follows a core
reset, and a write to pilot entry 0 makes the checker read it again
(`doc/interface.rst`, sections Settings and Where requests meet). The tile is
unchanged; the top is laid out again with release 3.0's outline and scripts,
and its repair stage now times on the wires as sign-off extracts them
(`runs/2026-12-25-control-fixes.rst`).

As in release 3.0, one layout is signed off at two speed grades: the
specification's 1.35 GHz (core period 740.7 ps) and a 1.4 GHz grade
(714.3 ps). Both levels are laid out at 714.3 ps, and the constraints take the
core period as a variable (`CORE_PERIOD`), so the hand-off carries a
functional SDC for each grade. `make signoff` on a clean clone of a8be2b0 built
both levels and ran the whole sign-off of each level at each grade in 95.2
minutes: `SIGNOFF PASS` for `cpr_tile` and `cpr_tile_1400`, and `SIGNOFF OPEN`
for `cpr` and `cpr_1400`, with only the die-area goal open
(`runs/2026-12-25-release-3.1.rst`). Our own scripts pass at both grades but
the top's utilization.

The design is therefore **not signed off**. Three targets stand in
`signoff/pending`: the die is 68,743 um2 against the locked 65,005 um2, the
top's cells fill 39.3% of the area left to them at the floorplan against 62%,
and the outline is 1.31 to 1 against about 1.5 to 1. Five layouts were tried
(`runs/2026-12-23-top-outline.rst`, `runs/2026-12-23-top-abutted.rst`); at the
goal's outline the top's own cells, which grow from about 4,000 um2 after
synthesis to 6,872 um2 routed, would overfill the area left to them
(`runs/2026-12-23-top-area.rst`). Releases 1.0 to 3.0 rebuild from their own
commits (doc/release.rst, section Rebuilding a release).

## Targets and results

Figures are at SS, 0.63 V, 100 C unless a row says otherwise, and clock
arrivals include the 5% late derate. Figures that rest on the SRAMs'
typical-only view are estimates. Every figure is of release 3.1, from `make
signoff` on a clean clone of a8be2b0 (tile final DEF md5 d30ce1bbb704, the same
as release 3.0's, top d72f8c6b3740); `release-3.1` is
`runs/2026-12-25-release-3.1.rst`, with the excerpts
`runs/excerpts/2026-12-25-make-signoff-3.1-*`.

| target | limit | 1.35 GHz grade | 1.4 GHz grade | state |
|---|---|---|---|---|
| core clock, tile | 740.7 ps / 714.3 ps | setup +19.53 ps, hold +14.89 ps (FF) | setup +1.05 ps, hold +14.89 ps | met, signed off |
| core clock, top alone | 740.7 ps / 714.3 ps | setup +34.19 ps (func), hold +9.82 ps (FF) | setup +7.79 ps, hold +9.82 ps | met |
| hold against release 2.0 | top +1.59 ps, flat +0.5 ps at FF | +9.82 ps, flat +9.9 ps | the same | met |
| core clock, flat | as above | setup +26.6 ps, hold +9.9 ps (FF), both modes | setup +0.2 ps (an upper-row stream input), hold +9.9 ps | met |
| tile port budgets | the specification's shares | every port group within its share | every group within; `out_err` 454.5 of 500.0 ps | met |
| loop latency | 20 cycles | 18 cycles (bench run `latency`) | the same | met |
| throughput | 48 symbols a cycle | 48 (bench run `full`) | 48 | met |
| insertion delay | 650 ps | 626.1 ps SS, 366.7 ps FF (flat, every clk sink) | the same | met |
| skew | 120 ps | 88.6 ps SS, 53.6 ps FF (flat, every clk sink) | the same | met |
| starting utilization | tile 70%, top 62% | tile 71.7%; top 39.3% at the floorplan (spares left out) | the same | top missed |
| outline | 65,005 um2 (locked) | 68,743 um2 (300.240 x 228.960 um) | the same | missed |
| aspect ratio | about 1.5 to 1, long side east-west | 1.31 to 1; the tile rows and the SRAM row fix the height at 228.960 um, so 1.5 to 1 would take 343.44 x 228.96 um (78,634 um2) | the same | missed |
| channels | 10 um | tile columns abut; 3.024 um at the west edge; 9.99 um between the rows | the same | met |
| SLVT share | 35% | tile 24.9%, top 0.0%, block 21.0% (final databases) | the same | met |
| gated flops | 92% | tile 99.4%, top 99.0% | the same | met |
| routing layers | tile M1-M6, top M7, M8-M9 supply | as stated, router clean at both levels | the same | met |
| static IR drop | 0.8% tile, 2.2% top | tile 0.135%; top 1.91% (worst rail, assumed bump map) | tile 0.144%; top 2.00% | met |
| idle power | 15% of full load | 4.74% (standard cells with the clock tree) | 4.66% | met |
| half-load power | 58% of full load | 54.52% (SRAMs included as estimates) | 54.48% | met |
| spare cells | 1% to 3% of cells, distance bounds of the plan | tile 274 (1.63%), top 826 (1.69%), within their bounds | the same | met |
| placed cells, all levels | about 340,000 | about 317,600: 16 x 16,764 tile cells and 49,420 top cells, spares included, without fill and taps | the same | met within the sizing rule (specification, section Sizing) |

Our own scripts cover what sign-off does not measure: scan shift through every
chain, the four-state reset run (on the final netlists too), the spare cells,
flat timing, clock arrival and the tile's port budgets across the hierarchy,
utilization, SLVT share, gated flops, loop latency and the power ratios. Those
that read the core period run at both grades (`GRADE=1350` or `1400`). Each is
seen to fail once on a bad input (`make checks spares-fault flat-fault
power-fault loop-latency-fault handoff-compare-fault handoff-sdc-fault
eq-tile-fault eq-top-fault`).

CI (`.ci/run`) runs the README's test command, sign-off of function and layout
at both levels and both grades, the flow at full size through routing, flat
timing and power at both grades, the spare check and the equivalence checks
with their faults, and the unit benches that kill sign-off's surviving
mutants, and the core reset and pilot-write runs at one lane a tile (`make
lanes`). It leaves out the whole sign-off runs (mutants and coverage of the
1.4 GHz configurations, gate simulation, drop, DRC, LVS), the four-state
reset run on the final netlists and the hand-off, which `make signoff` and
`make handoff` run. On its own host it passed release 3.0's 32 steps in 25
minutes. On a clean clone of 6b7bbc6 on the release machine it passed 33
steps in 39.3 minutes, against the 30 minutes it aims at; the unit benches
(33.8 minutes, the checker bench's new tests among them) and the top's
layout checks, which wait for free threads, set that time.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `rtl/`, `macros/` | the RTL, one module per file, and models of the two SRAM macros |
| `model/`, `tests/` | the bit-exact reference model, its case generator and cases, unit benches, fault scripts |
| `tb/` | the top-level bench (sixteen runs, `reads` and `pilots` among them) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, spare cells, placement and clock scripts of both levels, and the functional ECO stage with its map onto the spare cells (`flow/cpr_eco`) |
| `eco/` | release 2.1's change as a patch of release 2.0's sources, kept for its rebuild; release 3.0 holds it in the source |
| `scripts/` | our own checks: floorplan, scan shift, four-state reset, spare cells, SLVT share, gated flops, utilization, flat timing and clock, power, loop latency, the bump map, the top's area by origin |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The project needs the `signoff` command, the tools listed in `tools/README.rst`,
Verilator and Python 3.

    make test                 # model unit tests and the bench on the RTL
    make unit-tests           # unit benches, and top-level benches of the tiles' settings and inputs, and STATUS
    make lanes                # the core reset and pilot-write runs at one lane a tile at both grades' periods, and at three at 714.3 ps
    make place-tile final-tile views-tile
    make place-top final-top views-top
    make check-floorplan checks checks-top
    make flat-timing flat-clock flat-budgets power loop-latency
    make area-table           # the top's cell area by origin at every layout stage
    make eq-tile eq-top eq-top-fault   # equivalence of the last netlists with the RTL, and a faulty top
    make spares spares-fault  # the spare cells of both final layouts against their plan
    make flat-timing power GRADE=1350    # the same at the specification's grade (1400 by default)
    make final-eco views-eco eco-checks ECO_PATCH=FILE   # a metal-only ECO on the final top
    make signoff              # both levels to GDS, the whole sign-off of each at both grades, our scripts
    make handoff              # GDS, LEF, Liberty by corner, netlists, SPEF and SDC in build/handoff
    make doc-images           # the layout pictures in doc/images, from the last layouts

`build/` holds every result and is rebuilt from the committed files.
