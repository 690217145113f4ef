Saar-CPR integration notes
==========================

Saar-CPR is one hard macro of 300.240 x 228.960 um (68,743 um2) on ASAP7. The
equalizer abuts its south edge and drives the 1,536-bit input stream straight
into it, the output stream leaves on the north edge towards the demapper, and
the clocks, resets, APB and scan enable come in on the west edge near the
south-west corner. Inside, 16 tiles stand in 8 columns and 2 rows, and one
SRAM row above them holds the 24 buffer SRAMs, three over each column, with
the pilot store and the control block in the middle (Saar-CPR specification,
section Floorplan). The block is not signed off (section Open items).

The figures below are from release 2.1, which ``make signoff`` built from a
clean clone of 057fe0b (run ``release-2.1``). Release 2.1 is release 2.0 with a
metal-only change at the top (a ``STATUS`` read clears the counts): its tile,
outline, pins, placement and clock tree are release 2.0's, on the abutted
outline of run ``top-abutted``, and only M1 to M7 and V1 to V6 changed. The
pins, the views and their comparison with flat timing come from ``make
handoff`` and ``make handoff-compare`` on that same build (run
``handoff-2.1``), which take the ECO'd top. Each table names the make target
and release that made it. Release 1.0 (commit ababbfb) is the earlier layout on an
outline 18.144 um wider, with the tile's clock pin on its west edge; its
figures are in its release notes.

Outline and pins
----------------

The die is 300.240 x 228.960 um. The 3,210 signal pins are read from
``build/cpr/final/cpr.def`` (``make final-top``, release 2.0). Every pin
is 0.024 um wide and 0.084 um deep, and neighbouring pins are at least 0.096 um
apart, which is every second track of the 0.048 um M4 and M5 pitch. Tile
column c stands at x = 3.024 + 37.152 c um and is 37.152 um wide, so the
columns abut.

=====================================  =====  =====  =====  ========================================
pins                                   edge   layer  count  place
=====================================  =====  =====  =====  ========================================
``in_data`` of tiles c and c + 8       south  M5     1,536  under tile column c, table below
``in_valid``                           south  M5     1      x = 151.692 um
``scan_in`` 2c, 2c + 1 and 16 + c      south  M5     24     under tile column c
``scan_in[24]``                        south  M5     1      x = 0.780 um
``out_data`` of tiles c and c + 8      north  M5     1,536  over column c's buffer group, table
                                                            below
``out_valid``                          north  M5     1      x = 152.076 um
``scan_out`` 2c, 2c + 1 and 16 + c     north  M5     24     over tile column c
``scan_out[24]``                       north  M5     1      x = 2.988 um
``clk``, ``pclk``, ``rst_n``,          west   M4     86     y = 37.548 to 45.708 um
``presetn``, ``scan_en``, APB
=====================================  =====  =====  =====  ========================================

Tile t carries ``in_data`` and ``out_data`` bits 96t + 95 to 96t. The input
pins of a column's two tiles share the stretch under that column, so each bus
runs straight north into the south strip. The output pins of a column's two
tiles share the stretch over that column's group of three buffers, which
includes the group's pin gap. The groups of columns 0 to 3 start at the west
edge and those of columns 4 to 7 end at the east edge, so an output stretch
lies west of its tile column in the western half and east of it in the
eastern half. Over the pilot store and the control gap (x = 131.072 to
172.192 um) the north edge carries only ``out_valid``, ``scan_out`` 7, 8, 19
and 20, and 26 bits of column 4's outputs within 3.0 um of its group, where the
pin placer put them. The bits of the two tiles are interleaved within each stretch, and
the abstract gives every pin's place.

======  =========================  ======================  =====================  ======================
column  bits of ``in_data`` and    ``in_data`` x, um       buffer group x, um     ``out_data`` x, um
        ``out_data``
======  =========================  ======================  =====================  ======================
0       95 to 0, 863 to 768        3.084 to 37.068         3.024 to 35.036        3.084 to 25.548
1       191 to 96, 959 to 864      40.236 to 74.220        35.036 to 67.048       35.052 to 67.020
2       287 to 192, 1055 to 960    77.388 to 113.964       67.048 to 99.060       67.116 to 98.988
3       383 to 288, 1151 to 1056   114.540 to 151.308      99.060 to 131.072      99.084 to 131.052
4       479 to 384, 1247 to 1152   152.076 to 188.460      172.192 to 204.204     169.260 to 201.132
5       575 to 480, 1343 to 1248   188.844 to 225.612      204.204 to 236.216     202.572 to 233.100
6       671 to 576, 1439 to 1344   227.148 to 262.764      236.216 to 268.228     234.444 to 265.164
7       767 to 672, 1535 to 1440   264.300 to 299.436      268.228 to 300.240     276.492 to 297.132
======  =========================  ======================  =====================  ======================

The pin script (``flow/cpr/pins.tcl``) sets each bus's stretch from the
floorplan, and the placer orders the pins within it, so single pins move by a
few tracks between layouts.

Clocks and resets
-----------------

``clk`` (1.35 GHz) and ``pclk`` (200 MHz) are asynchronous to each other and
enter on the west edge at y = 38.988 um and y = 41.676 um. The ``clk`` trunk
runs from the pin up the west channel and along the row channel to the root
gate in the middle of the tile array, and an H-tree in the row channel feeds
each column (Saar-CPR specification, section Clocking). The chip drives each
clock with the equivalent of a BUFx4_ASAP7_75t_R, which is what the
constraints assume.

``rst_n`` and ``presetn`` are asserted low at any time and released through
synchronizers inside the block, each in its own clock domain. Both clocks must
run during either reset. ``rst_n`` must stay low for at least 32 ``clk``
cycles and 4 ``pclk`` rising edges, and ``presetn`` for 4 ``pclk`` cycles
(Saar-CPR interface, section Resets). Neither reset needs a timing relation to
either clock at the pin, so the chip may drive them from any clock or none.

After ``presetn`` the subcarrier is disabled and the input port stays closed
until software sets ``CTRL.enable``. The enable opens the root clock gate,
clears the core for 8 cycles and then opens the port, at most 64 ``clk``
cycles after the write to ``CTRL`` completes or, if a settings copy is due
then, after the copy. A disable closes the port, drives ``out_valid`` low
within 24 ``clk`` cycles of the write and then closes the root gate (Saar-CPR
interface, section Enable and disable). The equalizer need not stop its
stream at any time, because words offered to a closed port are dropped.

Port budgets and clock arrival
------------------------------

Every port budget counts from the mean clock arrival at the block's registers,
as sign-off times them, and not from the clock pin. The table gives what the
chip may spend outside the block at the slow corner.

============================================  =====  ===========  ===========
ports                                         clock  max delay    min delay
============================================  =====  ===========  ===========
``in_valid``, ``in_data``                     clk    300 ps in    0
``out_valid``, ``out_data``                   clk    370 ps out   0
``paddr``, ``psel``, ``penable``,             pclk   2.5 ns in    0
``pwrite``, ``pwdata``
``prdata``, ``pready``, ``pslverr``           pclk   2.5 ns out   0
``scan_in``, ``scan_out`` 0 to 23 (func)      clk    297 ps       0
``scan_in[24]``, ``scan_out[24]`` (func)      pclk   2.0 ns       0
every port in scan shift (10 ns clocks)       both   4.0 ns       0
============================================  =====  ===========  ===========

Inputs are driven by the equivalent of a BUFx2_ASAP7_75t_R and every output
sees 4 fF. The constraints that carry these figures are
``constraints/cpr_func.sdc`` and ``constraints/cpr_shift.sdc``. They take the
mean arrival from the sign-off command's ``at_mean_arrival`` procedure, which a
chip-level timing run must also provide.

``make flat-clock`` on the layout of release 2.0 times both routed levels as
one netlist, with the BUFx4 driver at the ``clk`` pin and the late derate of
5%, and writes ``build/flat/6_final/clock_func_slow.log`` and
``clock_func_fast.log``:

==========================================  ============  ============
``clk`` arrival after the pin               SS            FF
==========================================  ============  ============
input port registers (1,545), mean          599.4 ps      342.6 ps
output port registers (1,537), mean         609.2 ps      355.7 ps
tile registers                              541.9 to      306.6 to
                                            613.3 ps      361.7 ps
top registers                               561.9 to      326.6 to
                                            637.6 ps      369.6 ps
insertion delay, latest of 39,552 sinks     637.6 ps      369.6 ps
skew over every sink                        95.7 ps       63.0 ps
==========================================  ============  ============

The latest sink is a spare flop beside the pilot checker and the earliest a
spare flop of a lower tile (section Spare cells). Without the spares the
latest register is a read pointer of a span slice and the earliest are
registers of the lower tiles, whose clock pins come about 20 ps before those of
the upper tiles.

The 300 ps and 370 ps budgets hold only if the equalizer's output registers
and the demapper's input registers are clocked at the same time as the
block's own port registers. The chip's clock spine must therefore deliver
``clk`` to the equalizer's output registers 593.4 ps after the block's ``clk``
pin at SS and 340.1 ps after it at FF, and to the demapper's input registers
603.7 ps and 353.6 ps after it. With a minimum delay of 0 ps on both sides,
any skew left between the two sides falls on hold at the boundary. The APB
budgets leave far more room, and ``pclk`` reaches its 308 registers 269.3 to
304.7 ps after the pin at SS and 167.7 to 184.3 ps at FF in the top's Liberty
view (section Liberty view against flat timing), without a driver or derate.

Liberty view against flat timing
--------------------------------

The top's Liberty views are timing models of the routed top with its tiles.
``make handoff`` and then ``make handoff-compare`` on the layout of release
2.1 compare the views at their ports with the hand-off netlists and SPEF
of both levels timed as one. The comparison samples the ends and middle of
both stream buses, the valids and every APB port group, and writes
``build/handoff/compare/compare.txt``. Both sides are timed without driving
cells, as the views are written, and without clock uncertainty. The table
gives the largest difference, Liberty less flat, in each group, as a
magnitude over the latest and earliest register of each insertion figure:

==============================================  ==========  ==========
figure                                          SS          FF
==============================================  ==========  ==========
input setup, stream and APB                     0.00 ps     0.00 ps
input hold, stream and APB                      0.00 ps     0.00 ps
clock to output, stream and APB                 0.90 ps     0.45 ps
``clk`` insertion, every register (39,528)      0.34 ps     0.15 ps
``clk`` insertion, input registers (1,545)      44.91 ps    25.46 ps
``clk`` insertion, output registers (1,537)     45.45 ps    31.29 ps
``pclk`` insertion, every register (308)        0.00 ps     0.00 ps
``pclk`` insertion, output registers (34)       13.24 ps    3.30 ps
==============================================  ==========  ==========

The port timing agrees to within 0.9 ps at both corners. The view carries one
insertion range for each clock pin, taken over all of its registers (``clk``
469.0 to 585.7 ps at SS and 267.4 to 331.6 ps at FF), so it cannot show the
narrower spread of the port registers, and the spine above is set from flat
timing. The view's insertion figures are taken without the driver and the
derate that ``make flat-clock`` includes, and on the hand-off SPEF rather than
a fresh extraction, so the two sets of figures differ.

Over the sampled ports at SS the view gives the stream inputs a setup of -240
to -293 ps and a hold of 381 to 457 ps at the pin, and the stream outputs a
clock to output of 665 to 785 ps. At FF the same figures are -149 to -192 ps,
227 to 259 ps and 373 to 434 ps.

Power grid
----------

The block's supply pins are the top straps of its mesh on M9, read from
``build/cpr/views/cpr.lef`` (``make views-top``, release 2.0):

=====  ====  ========================  ======  =========  ==================================
net    pins  direction                 width   pitch      left edge
=====  ====  ========================  ======  =========  ==================================
VSS    28    north-south, full height  1.6 um  10.8 um    x = 3.2 + 10.8 k um, k = 0 to 27
VDD    28    north-south, full height  1.6 um  10.8 um    x = 5.8 + 10.8 k um, k = 0 to 27
=====  ====  ========================  ======  =========  ==================================

Below them M8 carries east-west straps of the same width and pitch across the
whole die, 21 a net, centred at y = 4.0 + 10.8 k um for VSS and 6.6 + 10.8 k um
for VDD (``flow/cpr/pdn.tcl``). M7 straps of 0.544 um on a 10.8 um pitch join
the tiles' own grids at their M6 pins, which are 19 straps a net, 0.288 um
wide, across each tile on a 4.32 um pitch. The SRAMs have supply pins on M4
only and get M5 straps of their own on a 2.16 um pitch. The top routes signals
on M2 to M7, so M8 and M9 carry nothing but supply.

The static drop is shared out between the levels, 0.8% inside a tile from its
M6 pins and 2.2% in the top from the chip's bumps. The top's figure assumes
this bump map over the block, which ``scripts/power_grid/bump_sources.py``
writes from the DEF into the ``[power]`` section of ``signoff/cpr.toml``:

* Bump sites stand on a 21.6 um grid of 14 columns and 10 rows. Site (k, r)
  is at y = 21.6 + 21.6 r um, over the VSS strap centred at x = 4.0 + 21.6 k
  um and the VDD strap beside it at x = 6.6 + 21.6 k um.
* The sites take the two nets in turn like the squares of a chessboard, VDD
  where k + r is even, so that each net has a bump every 43.2 um along both
  axes (70 VDD and 70 VSS bumps).
* Sign-off feeds each bump at three points on its own net's M9 strap, at the
  bump's centre and 7.5 um above and below it.

The chip must bring each supply to the block's M9 straps at least as densely,
a bump every 43.2 um a net on both axes in this chessboard. A coarser map must
be entered as sources and the drop run again before the figure means anything
for the chip. Sign-off counts each SRAM at 1.5 mW in the drop (the
specification's figure). On the layout of release 2.0 the top drops 1.87% on
its worse rail against its 2.2%, and the tile 0.16% against 0.8% (whole
sign-off runs of both levels in ``make signoff``, ``second-base``).

Power
-----

``make power``, run on the ECO'd top by ``make eco-checks`` in ``make
signoff`` of release 2.1, simulates the bench's workloads on the routed
netlists over 256 cycles each at 740.7 ps, and reports the power of the whole
block in ``build/cpr_eco/power/power.txt``. Release 2.0's figures differ from
these by 0.01 mW at most. SS (0.63 V,
100 C) is judged and TT (0.7 V, 25 C) is for information. The SRAMs have a
typical view only, which both corners read, so their figures are estimates.

=======  ==========  =========  ==========  ==========  =========  ========
corner   workload    cells      clock tree  SRAMs       total      leakage
                                            (estimate)
=======  ==========  =========  ==========  ==========  =========  ========
SS       full load   205.72 mW  30.41 mW    178.69 mW   414.82 mW  4.48 mW
SS       half load   115.75 mW  18.49 mW    91.80 mW    226.04 mW  4.51 mW
SS       idle        10.04 mW   0.53 mW     3.28 mW     13.84 mW   4.30 mW
TT       full load   243.04 mW  38.85 mW    178.70 mW   460.59 mW  0.66 mW
TT       half load   135.22 mW  23.57 mW    91.81 mW    250.59 mW  0.66 mW
TT       idle        7.97 mW    0.57 mW     3.28 mW     11.82 mW   0.60 mW
=======  ==========  =========  ==========  ==========  =========  ========

Cells are the registers and logic of both levels, and the clock tree is the
tree's buffers, inverters and clock gates with the wires that they drive.
Flops count their clock pins under cells. Leakage is that of the cells and
the tree. At SS the idle figure of the cells and the tree is 4.47% of full
load, against a limit of 15%, and the half-load total is 54.49% of full load,
against 58% (Saar-CPR verification plan, section Power workloads). Both are
met. The SRAMs' view gives 178.7 mW at full load for the 25 SRAMs, about
7.1 mW each, against the 1.5 mW each that the drop counts.

APB
---

The registers take a 12-bit byte address. The control and settings registers
sit at 0x000 to 0x01C and the pilot store at 0x400 to 0x7FF, and every other
address ends with ``pslverr``. Local registers answer with no wait state. A
``STATUS`` or pilot-store access holds ``pready`` low for about 3 to 5 ``pclk``
cycles, and longer while a settings copy is in flight or the checker reads the
store. Settings written before ``CTRL.enable`` apply from the first word,
because the enable waits until their copy has been acknowledged. ``INFO``
reads back LANES (3). The map and the outcome of every access that meets
another are given in the interface document (Saar-CPR interface, sections
Register map and Where requests meet).

Test
----

``scan_en`` selects the scan input of every scan flop and opens every clock
gate. It is held at 0 in functional operation, and the constraints take it as
a constant in each mode, so it has no timing budget of its own. In shift both
clocks are timed at 10 ns, and every scan port has 4.0 ns outside the block.
The flops of the reset synchronizers are on no chain.

The chain lengths are those of the scan-shift check on the final layouts of
release 2.0 (``make checks checks-top``, figures ``scan_chain_tile_*`` and
``scan_chain_top_*``), spare flops included:

=========  =====  ========================  ===============================================
chains     clock  flops                     contents
=========  =====  ========================  ===============================================
2c         clk    1,956                     chain 0 of tile c, then of tile c + 8, 978 each
2c + 1     clk    1,958                     chain 1 of tile c, then of tile c + 8, 979 each
16 to 23   clk    1,023 or 1,024            the top's ``clk`` flops, in 8 slices from west
                                            to east
24         pclk   306                       the top's ``pclk`` flops
=========  =====  ========================  ===============================================

``make flat-timing`` in ``make signoff`` of release 2.0 gives the shift mode
+4.719 ns of setup slack at SS and +0.5 ps of hold slack at FF.

Spare cells
-----------

Both levels carry spare cells for metal-only fixes (Saar-CPR specification,
section Spare cells): 274 in each tile and 826 at the top. Their inputs are
tied and their outputs open. The spare flops are on the chains and take the
clock through spare gates held open, so they load a constant on every edge and
the chains above hold them. The block's own check (``make spares``) lists them
by kind and place.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff/`` and
writes ``build/handoff/manifest.rst`` with each file's size, SHA-256, the make
target that built its source and the commit. With ``HANDOFF_LAYOUTS=`` empty
it takes the layouts as they stand, and otherwise it first brings them up to
date (``flow/handoff.mk``).

==================  ==================================  ==================================
view                tile (``cpr_tile``)                 top (``cpr``)
==================  ==================================  ==================================
GDS                 ``make final-tile``, with filler    ``make final-top``, with filler
                    and decap cells                     and decap cells, the tiles' GDS
                                                        merged in
LEF abstract        ``make views-tile``, supply pins    ``make views-top``, supply pins
                    on M6                               on M9
Liberty, SS TT FF   ``make views-tile``, one corner a   ``make views-top``, one corner a
                    session                             session
SPEF                ``make final-tile``                 ``make final-top``
netlist             written by ``make handoff`` from    written by ``make handoff`` from
                    the final database, with and        the final database, with and
                    without supply connections          without supply connections
SDC                 ``cpr_tile_func_1400.sdc``,         ``cpr_func_1400.sdc``,
                    ``cpr_tile_func_1350.sdc`` and      ``cpr_func_1350.sdc`` and
                    ``cpr_tile_shift.sdc``              ``cpr_shift.sdc``
==================  ==================================  ==================================

The functional constraints are written once for each grade, with its core
period (714.3 ps at 1.4 GHz, 740.7 ps at 1.35 GHz) in place of the flow's
``CORE_PERIOD`` setting, so that a chip-level run reads them without the
project's environment.

Each abstract obstructs its whole outline on every layer that its level uses.
The Liberty views include the block's derate in setup and hold and leave it
out of clock to output and the clock paths, so that the parent's own derate
covers them. Clock uncertainty is left out. One SPEF serves every corner,
because the kit has a single set of extraction rules. The netlists leave out
filler, decap and tap cells. The flow adds no metal fill.

The SRAMs' typical view
-----------------------

The kit gives the buffer SRAMs and the pilot store one Liberty view, at TT.
The following rest on it:

* Timing through the SRAMs at SS and FF, in sign-off, in flat timing and in
  the top's Liberty views. The constraints give the SRAMs' own delays twice
  the derate of the cells (10% early and late), because they have no slow or
  fast view.
* The SRAM column of the power table, which is the same at both corners.

The static drop does not read the view, because the specification counts
each SRAM at 1.5 mW. The SRAMs also have no GDS in the kit, so the merged GDS leaves their area
empty.

Open items
----------

The block is not signed off. For release 2.1 the whole sign-off run of the
tile passes, and those of the base top and of the ECO'd top end SIGNOFF OPEN
with every check passed but the die-area goal (``release-2.1``). Two items
stand in ``signoff/pending`` for the top:

* Die area. The outline is 68,743 um2 against the locked goal of 65,005 um2,
  the rule of the first RTL freeze on the netlists of the second. The tile
  columns abut and only the west channel stays. At 65,005 um2 the top's cells
  would fill 90% of the area left to them after placement and 105% in the
  final layout (runs ``top-abutted`` and ``top-area``).
* Top utilization. The top's own cells fill 39.3% of the area left to them at
  the floorplan, against 62%. The two tile rows and the SRAM row stack 199.4 um
  of height that holds few of the top's cells.

The chip has not given a bump map yet, so the drop rests on the map assumed
in section Power grid. Hold at FF is thin: +1.4 ps at the ECO'd top alone
(+1.6 ps in release 2.0) and +0.7 ps in flat timing, on paths inside the
control block and from the scan inputs.
