# Saar-CPR

Saar-CPR is the carrier phase recovery block of one subcarrier of a coherent
optical DSP, built as a hard macro on ASAP7 at 1.35 GHz. It takes 48
dual-polarization 4D symbols a cycle (a 1,536-bit valid-only stream) from the
equalizer on the south edge, removes the common carrier phase with an 18-cycle
decision-directed loop over 16 tiles, corrects quarter-turn cycle slips span by
span from known pilots, and hands the stream to the FEC demapper on the north
edge. It is configured over APB3 on its own 200 MHz clock.

![Routed top of release 2.0 (make doc-images on the build of 8dd0bce): 16 tiles, one row of 24 buffer SRAMs with the pilot store](doc/images/cpr_route.png)

The design is **not signed off**. Release 2.1 (`doc/release.rst`) is release
2.0 with one change made in metal only: a `STATUS` read clears the slip and
lock-loss counts at the edge at which it samples them. The change stands as a
patch of release 2.0's sources (`eco/status_clear.patch`) and as a stage that
connects 37 of the spare cells that release 2.0 placed beside the pilot
checker, with no cell added, removed, resized or moved (`flow/cpr_eco`, status
counts ECO notes, section Read-clear ECO). It changes the masks M1 to M7 and V1
to V6 and holds M8, M9 and the vias above M7. `make signoff` on a clean clone
of 057fe0b built both levels and the ECO'd top and ran the whole
sign-off of each: the tile gave `SIGNOFF PASS cpr_tile`, and the top and the
ECO'd top `SIGNOFF OPEN` with only the die-area goal open, `[frozen]` and
`record` included. Our own scripts pass but the top's utilization
(`runs/2026-12-24-release-2.1.rst`). Both misses stand in `signoff/pending`.
The die is 68,743 um2 against the locked 65,005 um2, and the top's cells fill
39.3% of the area left to them at the floorplan against 62%. Five layouts were
tried (`runs/2026-12-23-top-outline.rst`, `runs/2026-12-23-top-abutted.rst`).
At the goal's outline the top's own cells, which grow from about 4,000 um2
after synthesis to 6,891 um2 routed, would overfill the area left to them
(`runs/2026-12-23-top-area.rst`). Releases 1.0 to 2.0 rebuild from their own
commits (doc/release.rst, section Rebuilding a release).

![Spares taken by the ECO (red) and its rerouted nets (blue) round the pilot checker, from the ECO'd top of release 2.1 (make eco-picture)](doc/images/cpr_eco_spares.png)

## Targets and results

Figures are at SS, 0.63 V, 100 C unless a row says otherwise, and clock
arrivals include the 5% late derate. Figures that rest on the SRAMs'
typical-only view are estimates. Every figure is of release 2.1, from `make
signoff` on a clean clone of 057fe0b (tile final DEF md5 646b2d5d262e, base top
79f4dfe818ac, both release 2.0's, and ECO'd top 48343b75b39a). Top figures are
the ECO'd top's. `release-2.1` is `runs/2026-12-24-release-2.1.rst`, with the
excerpts `runs/excerpts/2026-12-24-make-signoff-2.1-*`, and `eco-read-clear`
is `runs/2026-12-24-eco-read-clear.rst`.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock, tile | 740.7 ps | setup +13.51 ps (SS), hold +16.73 ps (FF) | release-2.1, 057fe0b | met, signed off |
| core clock, top alone | 740.7 ps | setup +7.40 ps (func, SS), hold +1.36 ps (FF); release 2.0 +7.66 and +1.59 ps | release-2.1, 057fe0b | met |
| core clock, flat | 740.7 ps | setup +7.0 ps (SS), hold +0.7 ps (FF), both modes | `make eco-checks`, 057fe0b | met |
| tile port budgets | the specification's shares | every port group within its share | `make eco-checks`, 057fe0b | met |
| loop latency | 20 cycles | 18 cycles (bench run `latency` of the patched copy) | `make eco-checks`, 057fe0b | met |
| throughput | 48 symbols a cycle | 48 (bench run `full`) | release-2.1, 057fe0b | met |
| insertion delay | 650 ps | 637.6 ps SS, 369.9 ps FF (flat, every clk sink) | `make eco-checks`, 057fe0b | met |
| skew | 120 ps | 95.3 ps SS, 63.0 ps FF (flat, every clk sink) | `make eco-checks`, 057fe0b | met |
| starting utilization | tile 70%, top 62% | tile 71.4%; top 39.3% at the floorplan (spares left out) | own check, 057fe0b | top missed |
| outline | 65,005 um2 (locked) | 68,743 um2 (300.240 x 228.960 um, 1.31 to 1) | top-abutted, d770e47 | missed |
| aspect ratio | about 1.5 to 1, long side east-west | 1.31 to 1; the tile rows and the SRAM row fix the height at 228.960 um, so 1.5 to 1 would take 343.44 x 228.96 um (78,634 um2) | top-abutted, d770e47 | missed |
| channels | 10 um | tile columns abut; 3.024 um at the west edge; 9.99 um between the rows, which holds logic | top-abutted, d770e47 | met |
| SLVT share | 35% | tile 22.9%, top 0.0%, block 19.3% (final databases) | own check, 057fe0b | met |
| gated flops | 92% | tile 99.4%, top 99.0% (99.43% and 98.94% without spares) | own checks, 057fe0b | met |
| routing layers | tile M1-M6, top M7, M8-M9 supply | as stated, router clean at both levels and in the ECO | release-2.1, 057fe0b | met |
| static IR drop | 0.8% tile, 2.2% top | tile 0.16%; top 1.87% (worst rail) with the assumed bump map | release-2.1, 057fe0b | met |
| idle power | 15% of full load | 4.47% (standard cells with the clock tree) | `make eco-checks`, 057fe0b | met |
| half-load power | 58% of full load | 54.49% (SRAMs included as estimates) | `make eco-checks`, 057fe0b | met |
| spare cells | 1% to 3% of cells, distance bounds of the plan | tile 274 (1.67%), top 826 (1.68%), 37 taken by the ECO; 227 logic spares and 60 flops still within 40 um of the pilot checker | `make spares spares-eco`, 057fe0b | met |
| metal-only ECO | no cell added, removed, resized or moved; at most 400 nets rerouted | 0, 0, 0, 0; 111 nets; masks M1 to M7 and V1 to V6 changed, M8, M9 and V7 up held | release-2.1, eco-read-clear, 057fe0b | met |
| placed cells, all levels | about 340,000 | about 311,100: 16 x 16,370 routed tile cells and 49,188 top cells, spares included, without fill and taps | `make spares`, 057fe0b | met within the sizing rule (specification, section Sizing) |

Our own scripts cover what sign-off does not measure: scan shift through every
chain, the four-state reset run (on the final netlists too), the spare cells,
flat timing, clock arrival and the tile's port budgets across the hierarchy,
utilization, SLVT share, gated flops, loop latency and the power ratios. Each
is seen to fail once on a bad input (`make checks spares-fault flat-fault
power-fault loop-latency-fault handoff-compare-fault`).

CI (`.ci/run`) runs the README's test command, sign-off of function and layout
at both levels, the flow at full size through routing, the check of the spares
and the equivalence checks. For the ECO it builds the ECO'd top and runs the
patched copy's tests and unit benches, sign-off's design and bench checks on
the patched design, its frozen, routing, slack and constraint checks, the
equivalence checker, the spare check with the taken spares and the masks; it
also runs the unit benches that kill sign-off's surviving mutants. CI leaves
out the ECO'd top's whole sign-off (mutants, gate simulation, drop, DRC, LVS,
power), our own scripts on it (flat timing and clock, power, scan shift, the
four-state reset run) and the hand-off, which `make signoff` and `make
handoff` run. On a clean clone of c9a5499 it passed its 32 steps in 30.2
minutes.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `rtl/`, `macros/` | the RTL, one module per file, and models of the two SRAM macros |
| `model/`, `tests/` | the bit-exact reference model, its case generator and cases, unit benches, fault scripts |
| `tb/` | the top-level bench (fourteen runs; the patched copy adds `reads`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, spare cells, placement and clock scripts of both levels, and the functional ECO stage with its map onto the spare cells (`flow/cpr_eco`) |
| `eco/` | release 2.1's change as a patch of release 2.0's sources |
| `scripts/` | our own checks: floorplan, scan shift, four-state reset, spare cells, SLVT share, gated flops, utilization, flat timing and clock, power, loop latency, the bump map, the top's area by origin |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The project needs the `signoff` command, the tools listed in `tools/README.rst`,
Verilator and Python 3.

    make test                 # model unit tests and the bench on the RTL
    make unit-tests           # unit benches, and top-level benches of the tiles' settings and inputs, and STATUS
    make place-tile final-tile views-tile
    make place-top final-top views-top
    make check-floorplan checks checks-top
    make flat-timing flat-clock flat-budgets power loop-latency
    make area-table           # the top's cell area by origin at every layout stage
    make eq-tile eq-top       # equivalence of the last netlists with the RTL
    make spares spares-fault  # the spare cells of both final layouts against their plan
    make final-eco views-eco eco-checks   # release 2.1's ECO'd top (ECO_PATCH=FILE for another change)
    make eq-eco spares-eco eco-layers eco-picture   # its equivalence, spares, masks and picture
    make signoff              # every level and the ECO'd top to GDS, the whole sign-off run of each, our scripts
    make handoff              # GDS, LEF, Liberty by corner, netlists, SPEF and SDC in build/handoff
    make doc-images           # the layout pictures in doc/images, from the last layouts

`build/` holds every result and is rebuilt from the committed files.
