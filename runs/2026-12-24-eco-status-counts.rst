Status counts ECO on release 1.1's top
======================================

The ECO of the status counts plan was built as a stage on release 1.1's final
top database (``make eco-top final-eco views-eco``), and judged by
``signoff run signoff/cpr_eco.toml``. Release 1.1 itself was first rebuilt from
its committed files on this machine: the top's final DEF has md5
f6aaf38cd248, the same as the release record.

Trials
------

Each row is one run of the stage. In-session slack is the stage's own timing on
its extracted wires; sign-off slack is that of ``--only slack`` on the result.

====  ==============================================================  ================  =========================================
run   change                                                          setup             outcome
====  ==============================================================  ================  =========================================
1     counts in the cycle of the decision, whole cone (267 cells)     -417 ps at        255 cells legalized up to 49 um away in
      at the mean of its connections                                  repair            the row channel, global routing 1,718
                                                                                        over, router 1,456 violations, no
                                                                                        extraction (RCX-0577)
2     new cells north of the upper tiles                              -201 ps at        router left about 165 violations
                                                                      repair
3     cones cut at nets that the layout already has (151 cells)       -242 ps           routed clean; the second compare of the
                                                                                        turn counts is the path
4     next state and pending turn kept as nets, counts read them      -259 ps           the decision path leaves no time after
      (83 cells)                                                                        it: the counts move one cycle later
5     counts one cycle later on a new gate, no leaf buffer            -145 ps           the gate drives 20 flops at 586 ps of
                                                                                        slew, arriving at 817 ps
6     one leaf buffer                                                 -141 ps           the increment is a ripple chain with
                                                                                        xp33 cells
7     cones synthesized 250 ps short of the period, the base's        +5.5 ps, sign-    15 start cells moved by the setup
      dont-use list, full repair of the new cells                     off -10.9 ps      repair's cell moves
8     setup repair without cell moves                                 router stuck      new cells in the row channel again,
                                                                      near 150          one 43 um away
9     all new cells north of the tiles, gate beside its neighbour     +11.7 ps, sign-   the router's new wires over the tiles
                                                                      off -2.3 ps       loaded one of the reduction's inputs
                                                                                        (net8236, 20.7 to 27.3 fF)
10    new cells 4 um above the tiles, gate taken by the slack of      sign-off          the same input
      its branch, nearest copies of signals                           -0.3 ps
11    a routed repair by new buffers alone, then a second route       +12.0 ps, sign-   kept
                                                                      off +22.6 ps
====  ==============================================================  ================  =========================================

Three causes decided the design. The decision path from the turn counts to the
state and the pending turn is the checker's longest, so a count that is decided
in the same cycle needs a second compare behind or beside it, which missed by
over 200 ps wherever it was placed (runs 1 to 4). The counts therefore take a
decision one cycle later, and a ``STATUS`` read in the decision's cycle waits
one cycle (the status counts ECO plan, section RTL change). The row channel,
where the checker's registers are, has no room and no tracks for new logic
(runs 1, 2, 8). And every gate hangs on a balanced branch of its own, so the new
gate must stand beside the gate whose branch it takes (run 9).

The ECO's cells (red) among the start cells round the pilot checker, from the
final DEF of the last run (``make eco-picture``); most stand in the band above
the upper tile row, a few repair and hold buffers in the row channel:

.. image:: ../doc/images/cpr_eco_cells.png

Before and after
----------------

Sign-off of the top, release 1.1 (``signoff run signoff/cpr.toml --only
slack`` on this machine's rebuild) against the ECO (``signoff run
signoff/cpr_eco.toml``):

==========================  ===============  ===============
figure                      release 1.1      ECO
==========================  ===============  ===============
setup, func SS              +10.34 ps        +22.65 ps
hold, FF                    +3.94 ps         +3.94 ps
cells added                                  159
cells removed                                40
cells resized, moved                         0, 0
nets rerouted                                525
==========================  ===============  ===============

The ECO's sign-off figures (``runs/signoff.csv``, from a ``--record`` run of
``cpr_eco``): cell area 6,764.5 um2 against 6,750.1 um2, wire length
672,260 um against 680,050 um of an earlier layout, setup +22.6 ps and hold
+3.9 ps. The whole run gave 28 checks passed and ``goals`` open on the die area;
it failed ``levels`` only because no run of the tile had judged that build
yet, which ``make signoff`` runs first, and ``record`` before the figures were
recorded.

Our own scripts on the ECO'd top (``make eco-checks``):

=================================  ===============  ===============
figure                             release 1.1      ECO
=================================  ===============  ===============
flat setup, SS                     +10.2 ps         +13.1 ps
flat hold, FF                      +3.9 ps          +3.9 ps
insertion delay, skew (SS)         625.8, 67.1 ps   625.6, 67.2 ps
scan chains                        25 pass          25 pass (chain 19: 1,031 flops)
gated flops, top                   99.0%            98.9%
idle, half load (SS)               4.27%, 54.20%    4.27%, 54.20%
loop latency                       18 cycles        18 cycles
four-state reset (final netlist)   pass             pass
=================================  ===============  ===============

The equivalence checker proved the ECO's final netlist equal to the patched RTL
in 10 s (``make eq-eco``), and sign-off's ``equiv`` and ``rtl`` passed.

Spares
------

The change could not have been made in metal only: release 1.1 has no spare
cells, and the ECO added 21 flops, a clock gate, a leaf buffer and 90 gates.
The status counts ECO plan, section Spares, gives what a next base would need.
No spares were added to release 1.1's base.

Not run or not checked
----------------------

* The stage's in-session timing read the top 14 ps better than sign-off on the
  reduction's column sums (runs 9 and 10); the routed repair was judged at
  sign-off only after the last run.
* Views of the ECO'd top were written but not compared with flat timing
  (``make handoff-compare`` ran on release 1.1's top only).
