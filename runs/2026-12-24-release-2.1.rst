Release 2.1 from a clean clone
==============================

``make signoff NUM_CORES=8`` ran on a clean clone of 057fe0b with an empty
HOME and ``build/`` linked to an empty folder. It built the tile, the base top
and the ECO'd top, ran the whole sign-off of each in turn and then our own
scripts, and took 75.3 minutes. Excerpts: ``make-signoff-2.1-cpr_tile``,
``-cpr``, ``-cpr_eco`` and ``-own``.

Layouts
-------

=============  ====================================  ==============================
layout         final DEF md5                         against
=============  ====================================  ==============================
tile           ``646b2d5d262eb49a48de4c41a321b74a``  release 2.0's, equal
base top       ``79f4dfe818ac97fe8db3a329d24e2261``  release 2.0's, equal
ECO'd top      ``48343b75b39a33f8b0d299416b55e567``  the working build's, equal
=============  ====================================  ==============================

The ECO'd top's sign-off figures had been written to ``runs/signoff.csv`` by a
``--record`` run in the working build before the commit (excerpt
``record-2.1-cpr_eco``), so that this run compares them.

Verdicts
--------

::

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN cpr (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cpr_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults

The open goal of both tops is the die area (68,743 against 65,005 um2), which
``signoff/pending`` lists. For the ECO'd top ``frozen`` passed on all 11 items
(0 cells added, removed, resized or moved, 111 nets rerouted against a goal of
400, M8, M9 and V7 up unchanged), ``record`` on 16 items, and the mutant draw on
the patched design on both items.

Own scripts
-----------

``make signoff`` ended with exit 2 because two targets failed, both on the
top's starting utilization (39.3% against 62%), which ``signoff/pending``
lists as ``utilization_top``: ``checks-top`` for the base top and
``eco-checks`` for the ECO'd top. Every other script passed:

==========================  ==================================  ==================================
check                       base top (release 2.0's layout)     ECO'd top
==========================  ==================================  ==================================
scan shift                  25 chains of the top, 2 of the      25 chains of the top
                            tile
four-state reset            RTL, synthesized and final          final netlist
                            netlists
equivalence                 tile 7 s, top 52 s                  56 s against the patched RTL
spares                      tile and top pass, faults fail      37 taken, the rest tied and
                                                                unmoved; 227 logic spares and 60
                                                                flops still within 40 um of the
                                                                checker
masks                                                           M1 to M7, V1 to V6 changed; held
                                                                layers unchanged
flat setup, SS              +7.3 ps                             +7.0 ps
flat hold, FF               +0.5 ps                             +0.7 ps
insertion delay, skew       637.6 ps, 95.7 ps (SS)              637.6 ps, 95.3 ps (SS)
flat budgets                pass                                pass
gated flops, SLVT           99.0%, top 0.0%, block 19.3%        99.0%, top 0.0%, block 19.3%
idle, half load (SS)        4.47%, 54.49%                       4.47%, 54.49%
loop latency                18 cycles                           18 cycles
==========================  ==================================  ==================================

The fault runs (``checks``, ``spares-fault``, ``flat-fault``,
``power-fault``, ``loop-latency-fault``) failed as they must.

Not run here
------------

The hand-off and its comparison with flat timing ran afterwards on the same
build (run ``handoff-2.1``). CI ran separately on a clean clone of dff9782,
whose ECO stage routes through the tools' procedure instead of naming the
router's option. Rebuilt from dff9782 on this build (``make final-eco
views-eco NUM_CORES=8``), the ECO'd top has the same final DEF, 48343b75b39a.
