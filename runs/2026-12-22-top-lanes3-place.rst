Top: placement at LANES = 3, scan order and a stock tree
=========================================================

We synthesized the top RTL with the per-column clear, settings and turn-select
copies, the decision register near column 0 and the per-tile write enables,
placed it in the upright buffer floorplan and ran the early sign-off on the
placed DEF. Commands: ``make place-top cts-top check-floorplan`` on 6 threads,
then ``signoff run signoff/cpr.toml --early build/cpr/placed.def --out
build/signoff/top_early -j 4``. Timing is at the slow corner with placement
parasitics, with ideal clocks up to the tree.

Synthesis gave 25,476 cells, 8,206 flops and 91 clock gates, 3,929.5 um2 of
the top's own cells and no SLVT cell.

Placement
---------

The first placement had no setup repair of its own, since the flow repairs
timing only after the tree, and the worst paths were plain unbuffered wires.
We added one setup repair after the placement's electrical repair. The APB
registers then missed by 257 ps on the crossings into the settings receiver,
which sat 300 um away in the middle. Their own paths have half the APB period,
so the APB block now shares the control fence with the receiver, and only the
sequencer stays at the south-west corner.

The largest change came from the scan order. The stitch sorted the flops of a
chain by row band and then sorted them again by position along the row, which
undid the bands and joined flops from the south strip to flops in the middle
band. The flow then buffered those links and placed cells around them. With
the second sort removed and the chains stitched on the global placement with
the pins in place, nearly 15,000 cells went away, most of them buffers, and
every path met::

    cells 44993 (flops 8206, scan flops 8202, SLVT 0)
    cell area 6096.8 um2
    worst slack max 11.48
    tns max 0.00
    worst slack min -8.21

===============================  ======  =========  =======  ======  ========
run                              WNS ps  TNS ps     hold ps  cells   area um2
===============================  ======  =========  =======  ======  ========
no repair after placement        -332.9  -29,302.6  -3.5     65,431  7,808.5
setup repair after placement     -256.7  -1,603.2   -3.3     61,203  7,587.1
APB block beside the receiver    -77.8   -666.6     -6.3     62,731  8,034.2
north band 15.12 um              -84.5   -84.5      -6.4     62,908  8,074.5
stitched after global placement  -95.1   -1,043.2   -5.6     59,833  7,515.2
scan order mended                11.5    0.0        -8.2     44,993  6,096.8
===============================  ======  =========  =======  ======  ========

The last row is the kept layout. Its closest paths are all inside the RTL's
register stages: the sine and cosine table behind ``u_loop.phase`` (11.5 ps),
``u_link.active`` into ``u_loop.integral_sum_q`` (26.8 ps), the tile errors of
row 0 into ``u_reduce.column[c].sum_q`` (28 ps), the column sums of column 0
into ``u_reduce.half[0]`` (28.7 ps) and the settings copies into the tiles'
``in_clip_max`` (33.9 ps). Of the 44,993 cells, 13,608 are repair buffers,
mostly on the tiles' buses that cross the other row, and 2,052 are tie cells,
one for each write-mask pin of the buffers. Hold is not repaired before the
tree.

Early sign-off
--------------

The first early run failed ``exceptions`` because the ``set_case_analysis`` on
``scan_en`` in both mode files had only a one-word label above it. Each now has
a reason, and the run ends ``SIGNOFF PARTIAL`` with lock, placement (taps),
exceptions, constrained and sdc passing. It notes that ``presetn`` and
``rst_n`` are timed by their ``set_max_delay`` alone.

Stock clock tree
----------------

As a baseline we built the tree with the flow's own builder, read the
constraints again on the built tree and repaired timing there. A second run
estimated the clock wires on M5 and bounded the skew at 100 ps
(``-max_skew``). Latencies include the tiles' own trees::

    clk   latency 256.9 to 642.2 ps, skew 385.3 ps
    pclk  latency 197.7 to 417.3 ps, skew 219.6 ps
    worst slack max -55.11, tns max -1371.32, worst slack min 3.86

=============================  ==============  =======  ======  =======
tree                           clk latency ps  skew ps  WNS ps  hold ps
=============================  ==============  =======  ======  =======
stock                          237.5 to 656.8  419.2    -95.9   1.1
clock wires on M5, skew bound  256.9 to 642.2  385.3    -55.1   3.9
=============================  ==============  =======  ======  =======

The insertion delay stays within 650 ps, but the skew is three times the
120 ps limit, and the builder did not hold the bound. The earliest and the
latest clock pins are both tiles (column 1 and column 0 of row 0), so the
tiles are not balanced against each other. Without the tiles' own trees the
clock reaches the pin of tile 1 at 200 ps and the top's latest flop at 631 ps. The sequencer's always-on flops are
balanced with the leaves, so ``u_seq.root_open`` reaches the root gate
``u_seq.u_root_gate`` about 600 ps after the gate's own clock and misses its
gating check by 55 ps. The settings copies into the tiles and the reduction
lose 30 to 50 ps to skew. A third try took the SRAM clock pins off the tree
and hung them on its leaves afterwards; the leaves of the buffer gates then
drove eight SRAM pins each, the latency rose to 1,123 ps and hold failed by
635 ps, so it was dropped. The planned trunk from the south-west pin with an
H-tree in the channels was not built.

Not checked
-----------

Routing, the shift mode and the fast corner after placement, IR drop and the
full sign-off were not run.
