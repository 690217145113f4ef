Whole sign-off runs of both levels on the routed layouts
========================================================

We ran ``signoff run`` whole on the tile and then on the top, one at a time,
with ``--record``, on the layouts of commit 673d328 and the RTL frozen at
75cae7a. The summaries are in ``runs/excerpts/``, the figures in
``runs/signoff.csv``.

Tile
----

::

    SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

A first run failed ``equiv``, ``rtl`` and ``structure`` (a register whose next
state differed, and a fighting driver on ``scan_out[0]``): the tile's layout in
the build folder predated the scan-stitch fix. Rebuilt from the committed
flow, the tile gives the figures of its earlier signed-off run
(setup +5.98 ps, hold +16.4 ps).

Top
---

::

    SIGNOFF FAIL cpr (not signed off): 26 passed; failed: slack; open: lvs,
    goals; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.004051 ns (at least 0),
      column[5].row[0].u_tile/out_err[1] to u_reduce.column[5].sum_q[16]$_DFF_P_/D;
      1 of 21258 endpoints miss, by 0.004051 ns in all
    fail die_area_um2: 81290 (at most 67951)

Everything else passes, DRC, clocks, the drop (1.91%), gate-level runs and
mutants included. The three items that are not met stand in
``signoff/pending``:

* ``slack``: one path from a tile's error sum into the column sum misses by
  4.05 ps through the tile's Liberty view. Flat timing of both routed levels
  reads this path family at +3.3 ps, and the ECO's setup repair was taken back
  on it. The row was added after this run had read the pending list, so the
  run reports it as failed; CI's layout step then reads it as open.
* ``lvs`` ``wells``: 2,432 n-wells reach no tap, 152 in each tile, each at the
  middle of a tile row. The check does not count the taps inside the hardened
  tile's own layout, whose whole run passes ``lvs`` on the same GDS; the top's
  own rows pass. The row starts with ``tool:``.
* ``goals`` ``die_area_um2``: the outline of RTL freeze (``rtl-freeze``).

An earlier whole run on the layout of 00:39 (M8 and M9 straps every 21.6 um,
the first bump map) had failed ``gatesim`` (0 of 24: the slicer's assertion
fired from a random start, fixed in 75cae7a), ``ir`` (3.74% VDD, 7.04% VSS)
and ``levels`` (the tile's run predated the RTL changes).

CI
--

``.ci/run`` on a clean clone of commit 1bd0b91 took 43 minutes: 21 steps
passed and ``signoff top layout`` failed on the slack item above, which the
pending list of that commit did not hold yet. The step was run again on the
clone after the row was added. The clone's own scripts gave the same figures
as our build: flat setup +3.3 ps and hold +3.5 ps, insertion delay 641.2 ps
and skew 58.1 ps at SS, and the power figures of the integration notes
(full load 277.8 mW, half load 55.74%, idle 2.80%).

Not run
-------

No sign-off run covers a bump map from the chip; the drop rests on the map
that the integration notes assume.
