Read-clear ECO on release 2.0's top
===================================

Release 2.1's change (a ``STATUS`` read clears both counts, status counts ECO
notes, section Read-clear ECO) was made in metal only on release 2.0's final
top, by the stage ``flow/cpr_eco/spares.tcl`` with the map of
``flow/cpr_eco/spare_map.py``. Every run started from release 2.0's final top
(DEF md5 79f4dfe818ac) with 8 threads. The base was first brought up to date
with the repair stage's fix of the reset group, and its final DEF stayed
79f4dfe818ac.

Trials
------

Stage slack is the stage's own timing on its extracted wires, worst over the
paths through the new nets.

====  ==================================================  ===============  ==============================================
run   change                                              setup            outcome
====  ==================================================  ===============  ==============================================
1     signal kept on M2 to M5, round the tile array by    not timed        global route overflow 21 after the incremental
      the west channel (9 buffers, 428 um); each end's                     pass; the router fell from 7,127 to 33
      gate from the free spares nearest the end                            violations and stayed there for three calls
                                                                           (row channel, x 115 to 124 um: too few tracks
                                                                           for its nets); 18 other nets moved on M6
2     signal crosses the upper tile row on M7 (one        -168.1 ps        routed clean; ``slip_count[5]``: its old
      buffer)                                                              ``AO32x1`` drove 14.8 fF (230 ps slew) to an
                                                                           inverter and an ``AOI21x1`` 39 um apart
3     each network placed along the path from the old     -35.4 ps         ``slip_count[7]``: its pair split between
      net's driver to the end                                              groups 22 and 74, 22 um apart
4     a gate may sit on any net of the old logic that     -94.3 ps         every gate still served one end, and those
      leads only to changed ends, the shallower first                      moved inward landed behind an ``AO332x1``
5     the end's own net first at equal reach, ends of     +16.7 ps         kept
      least start slack (113 to 315 ps) take their
      spares first
====  ==================================================  ===============  ==============================================

Run 1 is the run that shows the change cannot be routed below M6: the path
round the array is 428 um, and the row channel that it must follow for 175 um
has no tracks left at its narrowest place. The review of the plan had also
estimated that path 246 ps short at SS at the counts' gate (design review, row
RC1). Over the tiles the top routes only on M7, so the signal takes M7 and the
vias to it, and M6, M7, V5 and V6 change.

Result
------

The stage took 37 spares of 7 logic groups beside the checker and none of the
flops or gates:

==============  =====  ==========================================================
kind            taken  use
==============  =====  ==========================================================
AOI21x1         6      NOR with ``A1`` and ``A2`` joined, the signal's gate among
                       them (``NOR`` of the two ``QN`` nets)
NAND2x1         6      first cell of an end's pair
OAI21x1         6      first cell of an end's pair
NOR2x1          5      second cell of a pair
INVx1, INVx2    7      inverters of the pairs
XNOR2x1         5      inverters, ``B`` left on the tie
XOR2x1          1      buffer, ``B`` left on the tie
BUFx4           1      beside the signal's gate, driving 100 um of M7
==============  =====  ==========================================================

From groups ``spare_logic_21`` (4), 22 (6), 69 (2), 70 (8), 71 (7), 72 (6) and
73 (4). 63 nets changed their pins (17 new end nets, 17 old end nets, the
networks' inner nets, the two ``QN`` nets, the tie nets), and the router moved
48 more, 111 in all. The layers that changed, from ``make eco-layers``:

========  ======  ==========  ======
layer     nets    layer       nets
========  ======  ==========  ======
M1        74      V1          74
M2        97      V2          94
M3        100     V3          66
M4        73      V4          55
M5        56      V5          45
M6        45      V6          25
M7        25      M8, M9      0
========  ======  ==========  ======

So the change costs the masks M1 to M7 and V1 to V6, 13 in all. M8, M9 and
V7 up are unchanged, which the ``[frozen]`` table holds. Seven clock nets round
the checker were among the nets moved (``clknet_0__13112_``, the counts' own
leaf, ``clknet_leaf_0`` and ``1`` of the middle tap, and four leaves of other
gates), though no clock cell or sink changed.

The taken spares (red) and the rerouted nets (blue) round the pilot checker,
from the final DEF (``make eco-picture``). The signal comes down from the
north strip over the upper tile row; the other vertical wires are nets that
already crossed there and were moved:

.. image:: ../doc/images/cpr_eco_spares.png

Figures before and after
------------------------

Sign-off figures from ``signoff run signoff/cpr_eco.toml`` on the stage's
result, release 2.0's from its own record; own scripts from ``make
eco-checks``.

==================================  ==============  ==============
figure                              release 2.0     release 2.1
==================================  ==============  ==============
cells added, removed, resized,      (start)         0, 0, 0, 0
moved
nets rerouted                       (start)         111
setup slack, SS                     +7.657 ps       +7.397 ps
hold slack, FF                      +1.591 ps       +1.361 ps
flat setup slack, SS                +7.3 ps         +7.0 ps
flat hold slack, FF                 +0.5 ps         +0.7 ps
insertion delay (flat, SS)          637.6 ps        637.6 ps
idle power, SS                      4.47%           4.47%
half-load power, SS                 54.49%          54.49%
loop latency                        18 cycles       18 cycles
gated flops                         98.94%          98.94%
==================================  ==============  ==============

The worst setup and hold paths are release 2.0's own, on the same ends
(``column[5].row[1].u_tile`` to ``u_reduce.column[5].sum_q[17]`` for setup,
``u_link.active[62]`` to ``u_loop.integral_sum_q[21]`` for hold). The worst
setup path lost 0.3 ps, the three worst hold paths at FF 0.2 ps each, and the
next setup paths moved by 0.3 ps or less either way. None of them touches a
new net. We read the cost as coming from the seven clock nets that the router
moved round the checker, whose new wires shift the arrival of their branches
by fractions of a ps; no run without those moves was made to confirm it. The
paths through the new nets keep 16.7 ps of setup at the worst. The margin given
away is 0.26 ps of setup and 0.23 ps of hold at the top, and 0.3 ps of flat
setup, while flat hold gained 0.2 ps.

What failed or went unchecked
-----------------------------

- The router moved clock wires, which the ``[frozen]`` clock-tree check does not
  see, because it compares cells, places and sinks. Holding the clock nets
  (made special before the route) was not tried.
- The four-state reset run on the final netlist passes, but it never sees the
  new signal at work, because the counts are 0 throughout (design review, row
  RC5).
