Release 3.0
===========

``make signoff NUM_CORES=8`` ran on a clean clone of 5ea916c with an empty
HOME and took 92.7 minutes. It built both levels once, at 714.3 ps, and ran the
whole sign-off of each level at each grade, one at a time, then our own
scripts, those that read the core period at both grades. The final DEFs are
those of run ``grade-1400``, trial 2: tile ``d30ce1bbb704``, top
``064a082454c9``. Excerpts: ``make-signoff-3.0-cpr_tile``, ``-cpr_tile_1400``,
``-cpr``, ``-cpr_1400`` and ``-own``.

Sign-off
--------

===============  ========================================  ===================  ==========
configuration    verdict                                   setup, hold          power
===============  ========================================  ===================  ==========
cpr_tile         SIGNOFF PASS, 27 passed, ``record``       +19.53, +14.89 ps    4.94 mW
                 included
cpr_tile_1400    SIGNOFF PASS, 27 passed                   +1.05, +14.89 ps     5.24 mW
cpr              SIGNOFF OPEN, 29 passed, ``goals`` open   +33.24, +1.99 ps     204.7 mW
                 on the die area only
cpr_1400         SIGNOFF OPEN, 29 passed, ``goals`` open   +6.84, +1.99 ps      215.1 mW
                 on the die area only
===============  ========================================  ===================  ==========

From the top's runs::

    OPEN  goals        2 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN cpr_1400 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The goals item on hold (at least +1.59 ps, release 2.0's) passed at both
grades with +1.99 ps. The static drop read 0.135% and 0.144% in the tile and
1.83% and 1.92% at the top. The records that these runs compared with were
written on the working build of trial 2, by a whole run of each tile
configuration and by runs of the checks that give the figures for each top
configuration; a first top run at 1.4 GHz had counted each tile at 0 mW,
because the tile's 1.4 GHz run that it reads had been a partial one, so its
power figure was written again once the whole tile run stood.

Our own scripts
---------------

Every script passed at both grades but two:

* ``checks-top`` failed on the top's utilization, 39.2% against 62%, which
  ``signoff/pending`` lists.
* ``spares-fault`` stopped on the missing ECO'd top: its faults on a taken
  spare read release 2.1's ECO, which release 3.0 does not build. Commit
  739c75d moved them to ``spares-eco-fault``, and ``make spares-fault`` at
  4370c45 on the same build then passed, each fault failing the check as it
  must. No layout stage ran again (the stamps held), and the final DEFs kept
  their md5s.

=============================  ==================  ==================
figure                         GRADE=1350          GRADE=1400
=============================  ==================  ==================
flat setup SS, hold FF         +33.7, +1.0 ps      +7.3, +1.0 ps
insertion delay, skew (SS)     638.6, 66.2 ps      638.6, 66.2 ps
flat budgets                   pass                pass
idle, half load (SS)           4.74%, 54.54%       4.66%, 54.51%
full load, SS                  419.9 mW            435.4 mW
=============================  ==================  ==================

Period-free scripts: scan shift through every chain of both levels, the
four-state reset run on the synthesized and final netlists, the spare check of
both levels (274 and 826 spares), loop latency (18 cycles), SLVT share (tile
24.9%, top 0.0%, block 21.0%), gated flops (99.4%, 99.0%), the equivalence
checker on both final netlists (5 s and 8 s) and on a faulty top (not
equivalent after 24 s), and the hand-off SDC's fault, all pass.

Hand-off
--------

``make handoff`` and ``make handoff-compare GRADE=1400`` and ``GRADE=1350`` ran
on the same build at 4370c45 and passed. The views agree with flat timing at
the ports within 0.01 ps of setup and 1.23 ps (SS) and 0.45 ps (FF) of clock to
output, at both grades, since the views and flat timing read the same layout.

CI
--

CI (``.ci/run``) on a clean clone of 4370c45 with an empty HOME passed its 32
steps in 36.8 minutes, while this run's own scripts ran beside it. An earlier
run on the working build failed the spare step on the same missing ECO'd top,
and showed the unit benches, declared last, ending the run at 43 minutes;
they now start first.

Not run
-------

The ECO stage was not run at 3.0 (no change is given). ``make doc-images`` was
run on the working build, whose DEFs are the same.
