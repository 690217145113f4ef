Release 1.0: CI, make signoff and the release runs
==================================================

These runs were made on the layout of the 24-SRAM floorplan (``top-outline``)
with the tile's new tap master and views (``tile-view-vs-flat``,
``lvs-wells-probe``).

CI
--

``.ci/run`` ran on a clean clone of commit 8a637bf with an empty HOME, steps
side by side on at most 15 threads::

    23 passed, 0 failed, 34m28s in all
    top_layout         25m39s   pass
    top_function       15m39s   pass
    utilization_top    0m00s    miss, listed in signoff/pending

The run took 34.5 minutes against 43 before, still above the aim of 30. The
top's layout step is the critical path: it starts when the top is routed,
about 9 minutes in, and its ``constrained`` and ``sdc`` groups took 1,532 and
1,535 s side by side. The other steps end within 21 minutes.

make signoff
------------

``make signoff`` then ran in the same clone, where CI had built every stage,
so no layout stage ran again. It took 44 minutes. The clone stood outside the
project's folder, so ``lock`` had nothing to compare there (N/A); it passes in
the release runs below. Its excerpts were taken out of ``runs/excerpts/``,
since they showed no comparison with the lock; the excerpts of release 1.1's
``make signoff``, which ran beside the lock, replace them
(``make-signoff-1.1``).

=========  ================================================================
level      verdict
=========  ================================================================
cpr_tile   SIGNOFF PASS cpr_tile: 26 passed; setup +5.98 ps, hold +16.4 ps,
           drop 0.14%
cpr        SIGNOFF FAIL cpr: 27 passed; failed: record; open: goals;
           setup +3.41 ps, hold +8.91 ps, drop 1.64% (VSS) and 1.52% (VDD)
=========  ================================================================

The top's ``record`` compared the run with the figures recorded on the
layout of RTL freeze, which the new floorplan changed on purpose::

    fail die_area_um2: 72897, recorded as 81290 (within 1.63e+03)
    fail power_mw: 202.11, recorded as 236.96 (within 4.74)
    fail wire_length_um: 7.1041e+05, recorded as 6.5818e+05 (within 1.32e+04)
    fail cell_area_um2: 7324.2, recorded as 7146.2 (within 143)

The figures were written again by a whole run of the top with ``--record``,
which ``--release`` does not allow in the same run. ``goals`` holds both
die-area goals open, as ``signoff/pending`` lists them. Clock port skew is
32.3 ps against a bound of 37.0 ps, on the output registers of column 7.

Our own scripts in the same ``make signoff``: scan shift through all 25 chains
of the top and both of the tile, the four-state reset run, flat timing (setup
+3.6 ps at SS, hold +8.7 ps at FF), flat clock (631.3 ps insertion, 72.7 ps
skew at SS), power (idle 4.22%, half load 54.16% at SS), loop latency (18
cycles) and equivalence of both routed netlists passed, each with its fault
run. ``checks-top`` failed on ``utilization_top``, which ``signoff/pending``
lists (29.4% against 62%).

Release runs
------------

``signoff run --release`` ran on a checkout of the release commit, reading the
same build, one level at a time::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

The whole run of the top with ``--record``, on a checkout of 63c2eb9 reading
the same build, wrote the figures of the new layout to ``runs/signoff.csv``::

    SIGNOFF OPEN cpr (not signed off): 28 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, faults, record

Release run of the top
----------------------

The top's ``--release`` run was made in the next session, on a checkout of
8e404a0 (release 1.0 with its notes) reading the same build. A first attempt
failed ``levels``, because that build held no whole run of the tile: its
folder ``build/signoff/cpr_tile`` had been emptied by a later partial run, so
the tile's power was missing from the top's figures too (126.44 mW against the
recorded 202.11 mW)::

    fail cpr_tile: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 126.44, recorded as 202.11 (within 4.04)

A whole run of the tile on the same build passed (``SIGNOFF PASS cpr_tile: 27
passed``, setup +5.98 ps, hold +16.4 ps), and the top's release run then
failed on the die-area goals alone::

    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        1 of 3 items passed, 0 s
            fail die_area_um2: 72897 (at most 67951)
            fail die_area_um2: 72897 (at most 65005)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL cpr (not signed off): 29 passed; failed: goals

Its excerpt is ``runs/excerpts/2026-12-23-release-cpr.txt``. A release run
allows nothing open, so the two goals that ``signoff/pending`` lists fail it;
every other check passed, with the same figures as the record run.
