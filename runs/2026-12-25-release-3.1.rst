Release 3.1
===========

``make signoff NUM_CORES=8`` ran on a clean clone of a8be2b0 with an empty
HOME and took 95.2 minutes. It built both levels once, at 714.3 ps, and ran the
whole sign-off of each level at each grade, one at a time, then our own
scripts, those that read the core period at both grades. The final DEFs are
those of run ``control-fixes``, trial 2: tile ``d30ce1bbb704`` (release 3.0's),
top ``d72f8c6b3740``. Excerpts: ``make-signoff-3.1-cpr_tile``,
``-cpr_tile_1400``, ``-cpr``, ``-cpr_1400`` and ``-own``.

Sign-off
--------

===============  ========================================  ===================  ==========
configuration    verdict                                   setup, hold          power
===============  ========================================  ===================  ==========
cpr_tile         SIGNOFF PASS, 27 passed, ``record``       +19.53, +14.89 ps    4.94 mW
                 included
cpr_tile_1400    SIGNOFF PASS, 27 passed                   +1.05, +14.89 ps     5.24 mW
cpr              SIGNOFF OPEN, 29 passed, ``goals`` open   +34.19, +9.82 ps     204.5 mW
                 on the die area only
cpr_1400         SIGNOFF OPEN, 29 passed, ``goals`` open   +7.79, +9.82 ps      214.9 mW
                 on the die area only
===============  ========================================  ===================  ==========

From the top's runs::

    PASS  bench        16 of 16 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 1179 s
    OPEN  goals        2 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN cpr_1400 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The bench ran the new segments (``core_reset_4``, ``core_reset_5``, and the
``pilots`` segments inside the ``access`` run) on the RTL and, in gate
simulation, on both netlists. The mutant draw of the changed RTL passed. The
hold goal (at least +1.59 ps) passed at both grades with +9.82 ps. The static
drop read 0.135% and 0.144% in the tile and 1.91% and 2.00% at the top. The
``record`` items compared with release 3.0's records and passed; the top's
records were then written again from this build (below).

Our own scripts
---------------

Every script passed at both grades but ``checks-top``, which failed on the
top's utilization, 39.3% against 62%, as ``signoff/pending`` lists.

=============================  ==================  ==================
figure                         GRADE=1350          GRADE=1400
=============================  ==================  ==================
flat setup SS, hold FF         +26.6, +9.9 ps      +0.2, +9.9 ps
insertion delay, skew (SS)     626.1, 88.6 ps      626.1, 88.6 ps
flat budgets                   pass                pass
idle, half load (SS)           4.74%, 54.52%       4.66%, 54.48%
full load, SS                  419.6 mW            435.2 mW
=============================  ==================  ==================

The flat setup slack at 1.4 GHz is an upper-row stream input
(``in_data[771]``), held back by four hold buffers that the upper row's extra
hold uncertainty asks for (run ``control-fixes``). Skew grew from 66.2 to
88.6 ps at SS, within the 120 ps limit, and insertion fell from 638.6 to
626.1 ps.

Period-free scripts: scan shift through every chain of both levels, the
four-state reset run on the synthesized and final netlists, the spare check of
both levels (274 and 826 spares), loop latency (18 cycles), SLVT share (tile
24.9%, top 0.0%, block 21.0%), gated flops (99.4%, 99.0%), the equivalence
checker on both final netlists (6 s and 9 s) and on a faulty top (not
equivalent after 27 s), and the hand-off SDC's fault, all pass. Each fault
target failed its check as it must.

Hand-off
--------

``make handoff`` ran on the same build and passed.

CI
--

CI (``.ci/run``) on a clean clone of 6b7bbc6 with an empty HOME passed 33
steps in 39.3 minutes, with the top's utilization as the listed miss. The unit
benches took 33.8 minutes on two threads, and the top's layout checks
(24.4 minutes) started 6.7 minutes after the top's flow ended, waiting for
threads, so CI is over the 30 minutes that it aims at.

Records
-------

Whole runs of ``cpr`` and ``cpr_1400`` with ``--record`` on the same build
wrote the top's figures into ``runs/signoff.csv`` again. They gave the same
verdicts as the release run.
