Release 1.1: make signoff and the release runs
==============================================

These runs were made on the abutted layout (``top-abutted``) with the area
cuts of ``top-area``. A checkout of 12ebf72 was cloned beside the lock, its
``build/`` linked to an empty folder, and ``make signoff NUM_CORES=8`` ran
there with an empty HOME. The flow rebuilt both levels in about 6 minutes and
gave the same final DEFs as the build of d770e47 (top md5 f6aaf38cd248).

Recorded figures
----------------

A first ``make signoff`` on a clean checkout of 2e7b52b passed the tile
(``record`` within 2% of its recorded figures) and was stopped in the top's
run, since ``record`` would have compared the new layout with the figures of
7f1269f (wire length 680,050 um, cell area 7,284 um2). A whole run of the top
with ``--record`` on that build then wrote the figures of this layout::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cpr (not signed off): 28 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, faults, record

The new ``runs/signoff.csv`` landed in 12ebf72 (excerpt
``top-abutted-record``).

make signoff
------------

``make signoff`` on a clean checkout of 12ebf72 took 40 minutes
(excerpts ``make-signoff-1.1``)::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 68743 (at most 65005) [open: ...]
    SIGNOFF OPEN cpr (not signed off): 29 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, faults

=====================  ==================  ==================
figure                 cpr_tile            cpr
=====================  ==================  ==================
setup, SS              +14.86 ps           +10.34 ps
hold, FF               +18.36 ps           +3.94 ps
static drop            0.14%               1.82% VSS, 1.50% VDD
port skew at SS        6.2 ps              19.8 ps
power (own run)        4.74 mW             201.5 mW
placed cells           16,017              48,191
=====================  ==================  ==================

Our own scripts followed. Every one passed but ``utilization-top``, which
reads 39.2% against 62% and is listed in ``signoff/pending``; its failure made
``make signoff`` end with exit code 1::

    flat: timing pass     (setup +10.2 ps SS, hold +3.9 ps FF, both modes)
    flat: clock pass      (insertion 625.8 ps SS, 374.9 ps FF; skew 67.1 ps, 57.5 ps)
    flat: budgets pass    (out_err closest, 490.9 of 518.5 ps)
    scan shift: 25 chains of top pass
    POWER PASS idle half at ss   (idle 4.27%, half load 54.20%)
    FIGURE loop_latency_cycles 18
    eq: cpr against .../6_final.odb: exit 0 after 10 s, 0 expected
    figure: starting_utilization_top is 39.2, the target is >= 62

Each fault run failed as it should (the reset fault, the figure faults, the
power faults, the flat faults and the loop latency at 21 cycles).

Release runs
------------

``signoff run --release`` then ran on the tile and on the top, one after the
other, on the same checkout and build (excerpts ``release-1.1``)::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 68743 (at most 65005)
    SIGNOFF FAIL cpr (not signed off): 29 passed; failed: goals; not applicable:
    frozen, antenna, rebuilt, faults

A release run allows nothing open, so the top's fails on the die-area goal,
as release 1.0's did.

CI
--

``.ci/run`` ran on a clean clone of 804fbab with an empty HOME, steps side by
side on at most 15 threads::

    24 passed, 0 failed, 20m52s in all
    top_flow           4m05s    pass
    top_function       11m04s   pass
    top_layout         15m15s   pass
    utilization_top    0m00s    miss, listed in signoff/pending

It took 20.9 minutes against 35.5 on 343abd3, with the same 25 steps. The top
is routed 5.6 minutes in, and its layout step took 15.3 minutes against 25.6
before. We did not change the CI script. An earlier run of the ``constrained``
check alone on the layout of 7f1269f, three threads, while layout runs shared
the machine, took 25 minutes 49 seconds. The top's smaller netlist (48,191
cells against 55,962) and a less loaded machine account for the difference as
far as we read it; the two were not separated.

Not run
-------

No sign-off run covers a bump map from the chip; the drop rests on the map
that the integration notes assume.
