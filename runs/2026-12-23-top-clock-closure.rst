Top: clock tree and timing closure on the routed levels
=======================================================

After ``top-route`` the top routed clean, and we closed the clock tree and the
timing. Figures are at SS with the late derate unless a line says otherwise.
The flow's own timing used the tile's Liberty views; flat timing
(``scripts/flat``) reads both routed netlists and their SPEF files as one
hierarchy.

What set the insertion delay
----------------------------

The balance step pads every branch to the latest one, so one late branch sets
the delay of all. We found the latest branch from the delay cells on each
sink's path (a branch with none is the latest) and the tree builder's
per-net report, and changed one cause at a time:

* The builder trades skew for slack up to its bound. At 100 ps it clocked the
  span pointers 80 ps after their SRAMs, inside the span buffer gates' trees
  (``Latency 110.6 - 188.7 ps, skew 78.1 ps`` for 24 sinks). Bound at 20 ps.
* The root gate at the clock pin needed its enable register about 150 ps ahead
  of every other register; clocked with the sequencer it missed by 107 ps::

      u_seq.root_open/QN   u_seq.u_root_gate.u_cell/ENA   -106.96

  The gate moved to the end of the trunk, its register beside it on a delay
  line of its own, 40 ps ahead of the rest. Placed there but hung on the
  control block's tap, the register had stretched that tap's tree down to the
  row channel.
* The column's settings copy served both tile rows, stood between them and got
  a 225 ps tree for 22 registers. Each tile now has its own copy (commit
  b7fc2d5).
* The hold buffers, legalized after the balance, pushed the tree's buffers out
  of the crowded control fence, and one gated branch came out 130 ps later
  than measured. The tree's cells and the registers are now locked while the
  repairs are legalized.

Tile views without wires
------------------------

Flat timing then showed a setup miss of 61 ps from the lower tiles' error
sums into the column sums, where the top's own timing had +2.9 ps::

    column[6].row[0].u_tile/tile_error[0]   u_reduce.column[6].sum_q[17]   -54.99

The tile's Liberty view gave its clock tree 143 ps at the top's clock slew,
and flat timing 205 ps. The views had been written after an extraction that
the timer never saw: the router's extraction reaches the timer only by SPEF
or with ``-for_timing``, and the log said so (``LPN-0014``). The views, and the
tile's stage reports, now time on the extracted wires, and the view's clock
tree reads 191 ps. The balance counts a tile with its latest register, 216 ps
after its pin, as flat timing gives it.

Two smaller changes came with it. The receiver's always-on branch now leaves
the trunk at its end rather than the pin, so that its paths into the loop
filter share 118 ps of clock path: taken from the pin, the derates of two
separate 600 ps branches cost them 20 ps. A delay chain that ends at the
registers ends in a BUFx6f, because a BUFx2 driving 20 registers gave 71 ps of
clock slew at TT, against the limit of 60.

ECO stage
---------

A scripted ECO on the routed database (``flow/cpr/eco.tcl``, ``make eco-top``)
buffers the core reset at its port, which placement repair had left bare
because shift mode holds it by case analysis (sign-off's ``port_buffers``),
and repairs setup and hold on extracted wires with 5 ps of margin. Only new
and resized cells move, and the router then routes incrementally.

Results
-------

=====================================  ==============  ==============  ======
figure                                 before (run of  after           limit
                                       00:39)
=====================================  ==============  ==============  ======
insertion delay, flat, SS              686.7 ps        622.9 ps        650
skew, every clk sink, flat, SS         103.3 ps        66.0 ps         120
insertion delay, flat, FF              384.9 ps        353.6 ps
setup, flat, func, SS                  -61.0 ps        +3.6 ps         0
hold, flat, func, FF                   -0.5 ps         +6.6 ps         0
setup, flat, shift, SS                 +4,720 ps       +4,549 ps       0
hold, flat, shift, FF                  -0.5 ps         +6.6 ps         0
router violations                      2               0 after the     0
                                                       final stage
=====================================  ==============  ==============  ======

The clock arrives at the tiles' registers at 557 to 590 ps and at the top's
at 559 to 623 ps. On the same database the power scripts give full load
275.9 mW, half load 153.3 mW (55.58%) and idle 7.03 mW (2.55%), standard
cells at TT with the SRAMs apart.

Static drop and the last layout
-------------------------------

Sign-off's drop check on this layout gave 3.74% on VDD and 7.04% on VSS with
one bump a net every 43.2 um on a staggered grid, and 2.84% and 3.57% once the
bumps took the two nets in turn on a 21.6 um chessboard, against the top's
2.2%. The drop stood in the north strip and the SRAM row, 13 to 25 mV there
against 4 to 10 mV elsewhere, and the grid there was whole. M8 and M9 carry
nothing but supply, so their straps went from 21.6 to 10.8 um: the drop check
then passed at 1.91%.

The new straps moved the placement (the placed DEF differs), and flat timing
fell to -16.5 ps of setup from the settings receiver's active copy into the
integrator, and -3.9 ps of hold on input ports. The ECO's setup repair was
taken back in both its forms (``RSZ-9930``). The active copy's branch is now
clocked 30 ps ahead of the rest, since it loads only from the receiver's own
shadow copy:

=====================================  ================  ==============
figure                                 dense M8 and M9   receiver ahead
=====================================  ================  ==============
setup, flat, func, SS                  -16.5 ps          +3.3 ps
hold, flat, FF                         -3.9 ps           +3.5 ps
insertion delay, flat, SS              not measured      641.2 ps
skew, every clk sink, flat, SS         not measured      58.1 ps
static drop, sign-off                  1.91%             1.91%
=====================================  ================  ==============

Not checked here
----------------

Timing at the typical corner and ``pclk`` skew; the whole sign-off runs are in
``signoff``.
