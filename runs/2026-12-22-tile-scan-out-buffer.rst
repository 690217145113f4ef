Tile: buffer on the scan outputs
================================

We ran sign-off's timing, electrical and clock checks on the routed tile
(``--only slack,electrical,clocks``, from the routed DEF). Timing and clocks
passed, and one electrical item failed::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The flow buffers the ports at the start of global placement, while
``scan_out`` is still tied low in the netlist. The chains are stitched after
global placement, so the last flop of each chain drove its port directly. The
stitching script now puts a BUFx2 between the last flop and the port, placed at
that flop and legalized with the rest. We ran the flow again from placement.

=============================  ===========  ===========
figure                         before       after
=============================  ===========  ===========
electrical (sign-off)          12 of 13     13 of 13
setup slack, sign-off (ps)     +15.4        +16.1
hold slack, sign-off (ps)      +17.5        +18.1
placed WNS / TNS (ps)          -1.9 / -1.9  -1.5 / -1.5
routed WNS, flow (ps)          +33.8        +36.1
routed hold, flow (ps)         +1.0         +6.3
cells after routing            10,434       10,543
cell area after routing (um2)  1,487.3      1,499.5
utilization after routing      76.7%        77.3%
routing overflow (tracks)      6            9
DRC markers                    0            0
=============================  ===========  ===========

Sign-off's hold slack is 17 ps better than the flow's own, which reads both
corners in one session. The clocks group passed too: the tree's slew and the
registers on port paths against the mean arrival. A second sign-off run on the
same layout passed placement, grid, routing, sdc, constrained and exceptions
(antenna does not apply on this kit). Power, drop, DRC and LVS were not run.
Both runs used a trial configuration whose port entries follow the tile's
budgets, since the tile's limits give none yet.
