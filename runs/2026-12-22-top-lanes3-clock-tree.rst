Top: planned clock tree at LANES = 3
====================================

We replaced the stock tree of the placed top (+11.5 ps) by the planned one and
ran ``make cts-top`` and ``make grt-top`` on 5 threads. Latencies below are
our own measurement at SS: the late rising arrival at every register clock pin
of ``clk``, with 164 ps added at each tile pin for the tile's own tree (its
Liberty view gives 155 ps at the 40 ps clock slew that the pins now see, and
the late derate adds 5%).

Structure
---------

The root gate stands at the clock pin with its enable register beside it.
Four BUFx12f carry the gated clock up the west channel and along the row
channel to the middle of the tile pins (x 142.1 um). Three H-tree levels in
the row channel reach the eight channels that hold the tiles' pins, and one
buffer per column drives its two tiles. Every other sink of the gated clock
goes to one of 24 taps, three per column (south strip, row channel, north
strip), each at the centre of its sinks. The leaf gates first move to the
centre of their own registers. The always-on branch leaves ahead of the root
gate: 16 delay cells lead to the sequencer, and a line up the west channel and
along the band above the tiles leads to the receiver. The builder then runs
with ``-clk_nets`` on the 26 taps, the 90 gate outputs and ``pclk``. The SRAM
clock pins stay on their gates' register trees.

Balance
-------

In the first run every listed net got a tree of its own, balanced inside but
not against the others. The tiles' registers came at 482 to 487 ps and the
gated registers of the north strip at 480 to 743 ps. The worst was the buffer
gate of column 2, four levels of RVT buffers behind an ICGx1 behind a two-level
tap tree::

    clock_tree_3_2/Y (BUFx12f)                         284.3
    clock_tap_north_2/Y (BUFx8)                        385.6
    u_span.column[2].u_gate_buffer.u_cell/GCLK         545.3
    clkbuf_leaf_8__13370_/Y (BUFx4_ASAP7_75t_R)        742.6

The builder now takes LVT buffers, the taps hang straight off their column
node, and ``flow/cpr/post_cts.tcl`` evens out the branches before the
constraints are read again. A branch is a leaf gate with its tree, the two
tiles of a column, or the registers of one leaf net outside the gates. Each
early branch gets BUFx2 cells ahead of its driver until it ends within 8 ps
of the latest. This took 820 cells on ``clk`` and 53 on ``pclk``.

The root gate's enable register is left out of the balance and clocked at the
end of the sequencer's delay line, 68 ps ahead of the earliest other register.
Its check at the gate went from -55.1 to +17.3 ps with no RTL change.

=================================  ================  ================  ================
figure                             stock, M5 wires   planned, taps     planned, balanced
=================================  ================  ================  ================
clk latency, SS (ps)               256.9 to 642.2    318.1 to 743.0    473.5 to 644.6
skew, all clk sinks (ps)           385.3             424.8             171.2
skew without enable register (ps)  n/a               n/a               103.0
root gate check (ps)               -55.1             n/a               +17.3
WNS / TNS after repair (ps)        -55.1 / -1371.3   -96.4 / -7732.4   -12.2 / -24.5
hold after repair (ps)             +3.9              -103.0            +12.1
hold buffers                       10,367            12,776            11,513
cells / area (um2)                 n/a / 7,167.6     59,190 / 7,495.4  58,542 / 7,313.8
=================================  ================  ================  ================

The stock figures are those of the earlier record, read with
``report_clock_latency -include_internal_latency``. The figures of the first planned run include the tile pins
without their own tree, so its minimum is a tile pin.

Timing after the tree
---------------------

The worst path is ``in_valid`` into the enable of column 7's input gate
(-12.2 ps), with columns 6 and 0 at -3.4 and -0.3 ps. The input budget
counts from the mean register arrival, while a gate is clocked one tree depth
ahead of its registers, so every gate fed straight from a port loses that
depth. A register on ``in_valid`` ahead of the gates would end this, and is an
RTL change. Then follow ``u_link.active`` into ``u_loop.integral_sum_q``
(-9.0 ps) and the checker's origin into the pilot store's address (-2.9 ps).

Of the 11,513 hold buffers, 2,958 lie on chains that end at a scan input. The
chains end at 2,085 scan inputs, 1,734 data inputs of flops and about 400 SRAM
inputs. Why so many data inputs need them was not traced.

Global routing
--------------

Global routing fails (GRT-0116) with 48,725 tracks of overflow, mostly on M3,
M7 and M5. The router names the channel between columns 0 and 1 of row 1
(507 nets across 240 tracks) and the middle of the north edge of the tile array
(325% at 164.2, 171.0 um) as the tightest places. The channels of 3.0 um
cannot carry the tiles' buses and the tree as placed, so the floorplan has to
change before routing.

Not checked
-----------

Latencies at the fast corner, the shift mode, the skew of ``pclk`` after its
balance, the picture of the tree and the sign-off run. The 164 ps of the
tiles' own tree is a fixed setting and does not follow the pin slew.
