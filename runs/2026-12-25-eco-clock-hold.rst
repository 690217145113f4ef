Read-clear ECO with the clock nets held
=======================================

Release 2.1's read-clear ECO (run ``eco-read-clear``) let the router move
seven clock nets round the checker, and the top gave away 0.26 ps of setup
and 0.23 ps of hold against release 2.0. That record put the cost down to
those moves, but no run without them had been made. This run repeats the ECO
with every clock net held through the route.

The start is the same: release 2.0's final top (DEF md5 79f4dfe818ac), the
same edits (``edits.tcl`` unchanged, 37 spares taken, 63 nets touched) and
the same routing layers. Only the routing step of ``flow/cpr_eco/spares.tcl``
changed. The run used 4 threads, where the released run used 8. The final
netlist is the released one, byte for byte.

Cause and fix
-------------

The router loads the wires already in the design and may move them to make
way, clock wires included. Wire type FIXED and dont_touch do not stop it
(sign-off's notes on closing, section ECOs). What it cannot move is a special
net, so the stage now takes each clock net's wire off its net after global
routing, puts the same shapes on the net as special wires and marks the net
special. After the route the special wires are removed, the net is made
ordinary again and takes its own wire back. A special net left in the final
DEF would read as changed in the frozen check (design review, row RC2), so
none is left.

The stage compares each held wire's shapes with those saved before the route,
and checks the rules once more with the wires back. It fails on a changed
wire, on a held net that gained a wire, and on any violation. Each of these
failures was seen once on a faulty run (a held net given another net's wire,
a saved shape taken away, and an M4 rectangle across a clock wire, which gave
6 violations, among them a short with ``clknet_0__13112_``).

From the stage log::

  eco: 63 nets touched, 26 of them with wires taken out
  eco: 1961 clock nets held
  eco: 1961 clock nets released, 0 of them changed
  eco: after, setup 13.0 ps, hold 7.0 ps

The router left 72 violations after its first pass and none after its
second, where the released run needed seven passes. The rules check with the
clock wires back found no violation.

Figures before and after
------------------------

Sign-off figures from ``signoff run signoff/cpr_eco.toml --only
frozen,routing,slack``, and rerouted nets and changed clock nets from ``make
eco-layers`` against release 2.0's final DEF. Release 2.0 and the released
ECO are from their own records.

==================================  ===========  ===========  ===========
figure                              release 2.0  release 2.1  clock held
==================================  ===========  ===========  ===========
setup slack, SS                     +7.657 ps    +7.397 ps    +7.531 ps
hold slack, FF                      +1.591 ps    +1.361 ps    +1.269 ps
router violations                   0            0            0
nets rerouted                       (start)      111          66
clock nets changed                  (start)      7            0
stage setup through the new nets    \-           16.7 ps      20.2 ps
frozen check                        \-           pass         pass
==================================  ===========  ===========  ===========

The 66 rerouted nets are the 63 touched nets and three neighbours
(``_11468_``, ``_24667_``, ``net8088``), against 48 neighbours in the
released run. The worst paths are the same ends as before
(``column[5].row[1].u_tile`` to ``u_reduce.column[5].sum_q[17]`` for setup,
``u_link.active[62]`` to ``u_loop.integral_sum_q[21]`` for hold).

Setup got back 0.13 ps of its 0.26 ps, but hold lost another 0.09 ps, so the
moved clock nets were not the main cause. None of the seven moved nets lies on
the worst hold path. Its launch side is release 2.0's to 0.1 ps. Its capture
clock arrives 0.3 ps later, through the trunk nets of the row channel
(``clock_tree_root_clk``, ``clock_tree_1_1_clk``, ``clock_tree_2_2_clk``).
Their wires did not change, but the new end nets now run beside them. From
sign-off's FF extraction:

=====================  ==============  ===================  ===================
trunk net              neighbour       release 2.1          clock held
=====================  ==============  ===================  ===================
clock_tree_2_2_clk     ``_27449_``     0.26 fF              0.39 fF
clock_tree_2_2_clk     ``_27468_``     0.30 fF              0.00 fF
clock_tree_1_1_clk     ``eco_net_1``   0.09 fF              0.29 fF
clock_tree_root_clk    ``_15639_``     0.00 fF              0.16 fF
=====================  ==============  ===================  ===================

Holding the clock wires therefore keeps their shapes but not the space round
them. The released record's reading of the cost is corrected by this run.

What failed or went unchecked
-----------------------------

- Hold is 0.09 ps worse than in the released ECO, though still met. Keeping
  the changed nets a track or more away from the row channel's trunk (for
  example a wider special shape round each held trunk wire during the route)
  was not tried.
- Only ``frozen``, ``routing`` and ``slack`` of sign-off were run, not the
  whole configuration. ``make eco-checks`` (flat timing, scan shift, power),
  ``make eq-eco`` and ``make spares-eco`` were not run on this layout. The
  netlist and the taken spares are the released ones.
- The run used 4 threads against the released run's 8. Whether the router's
  result depends on the thread count was not checked.
- The trial's build was kept apart. The build still holds release 2.1's ECO'd
  top as released (DEF md5 48343b75b39a), and release 2.1 does not change.
