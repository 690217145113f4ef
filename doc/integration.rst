Saar-CPR integration notes
==========================

Saar-CPR is one hard macro of 300.240 x 228.960 um (68,743 um2) on ASAP7. The
equalizer abuts its south edge and drives the 1,536-bit input stream straight
into it, the output stream leaves on the north edge towards the demapper, and
the clocks, resets, APB and scan enable come in on the west edge near the
south-west corner. Inside, 16 tiles stand in 8 columns and 2 rows, and one
SRAM row above them holds the 24 buffer SRAMs, three over each column, with
the pilot store and the control block in the middle (Saar-CPR specification,
section Floorplan).

Release 3.1 is one layout for two speed grades, the specification's 1.35 GHz
(core period 740.7 ps) and 1.4 GHz (714.3 ps), and each grade is timed and
checked on its own. Both levels are laid out once, at 714.3 ps, and the grades
differ only in the core period (section Speed grades). Release 3.1 mends two
faults of release 3.0's control (a core reset with the subcarrier enabled, and
a pilot table written after the enable; see below and section APB), with the
tile and the outline of release 3.0. The block is not signed off at either
grade, because the die area, the top's starting utilization and the aspect
ratio miss their targets (section Open items).

The figures below are from ``make signoff`` on a clean clone of a8be2b0 (run
``release-3.1``), which built both levels from the RTL of commit ada3e5f and
ran the whole sign-off of each level at each grade. Its final DEFs have the
md5 ``d30ce1bbb704`` (tile, the same as release 3.0's) and ``d72f8c6b3740``
(top). The pins, the views and their comparison with flat timing come from
``make handoff`` and ``make handoff-compare GRADE=1350`` and ``GRADE=1400`` on
that build. Each table names the make target or sign-off configuration that
made it. Release 1.0 (commit ababbfb) is the earlier layout on an outline 18.144 um
wider, with the tile's clock pin on its west edge. Its figures are in its
release notes.

Outline and pins
----------------

The die is 300.240 x 228.960 um. The 3,210 signal pins are read from
``build/cpr/final/cpr.def`` (``make final-top``, run ``release-3.1``). Every pin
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
includes the group's 3.0 um pin gap. The groups of columns 0 to 3 run east
from the 3.024 um west channel, and those of columns 4 to 7 are mirrored and
end 3.024 um short of the east edge. An output stretch therefore lies up to
17.5 um west of its tile column in the western half and up to 17.5 um east of
it in the eastern half. Over the pilot store and the control gap (x = 131.072
to 169.168 um) the north edge carries only ``out_valid`` and ``scan_out`` 7,
8, 19 and 20. The bits of the two tiles are interleaved within each stretch,
and the abstract gives every pin's place.

======  =========================  ======================  =====================  ======================
column  bits of ``in_data`` and    ``in_data`` x, um       buffer group x, um     ``out_data`` x, um
        ``out_data``
======  =========================  ======================  =====================  ======================
0       95 to 0, 863 to 768        3.084 to 37.068         3.024 to 35.036        3.084 to 24.684
1       191 to 96, 959 to 864      40.236 to 74.220        35.036 to 67.048       35.052 to 67.020
2       287 to 192, 1055 to 960    77.388 to 114.060       67.048 to 99.060       67.116 to 93.612
3       383 to 288, 1151 to 1056   114.540 to 151.308      99.060 to 131.072      99.084 to 131.052
4       479 to 384, 1247 to 1152   151.884 to 188.460      169.168 to 201.180     169.548 to 201.132
5       575 to 480, 1343 to 1248   188.844 to 225.612      201.180 to 233.192     203.436 to 233.100
6       671 to 576, 1439 to 1344   227.148 to 262.764      233.192 to 265.204     234.060 to 265.164
7       767 to 672, 1535 to 1440   264.396 to 299.436      265.204 to 297.216     277.164 to 297.132
======  =========================  ======================  =====================  ======================

The pin script (``flow/cpr/pins.tcl``) sets each bus's stretch from the
floorplan, and the placer orders the pins within it, so the pins at the ends
of a stretch move between layouts. Against release 2.0 they moved by up to
5.4 um (the east end of column 2's outputs), and ``pclk`` moved down by two
tracks. The buffer groups are the SRAMs' places in the same DEF.

Clocks and resets
-----------------

``clk`` (1.35 GHz or 1.4 GHz, by grade) and ``pclk`` (200 MHz) are
asynchronous to each other and enter on the west edge at y = 38.988 um and
y = 41.580 um. The ``clk`` trunk runs from the pin up the west channel and
along the row channel to the root gate in the middle of the tile array, and an
H-tree in the row channel feeds each column (Saar-CPR specification, section
Clocking). The chip drives each clock with the equivalent of a
BUFx4_ASAP7_75t_R, which is what the constraints assume.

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

A core reset alone keeps ``CTRL.enable``, and the block restarts the
subcarrier by itself once the settings copy that follows the reset has reached
the core, so the loop starts again from the programmed ``init_freq``. Software
need not write anything after it, and can poll ``INFO`` until bit 2 shows the
input port open.

Port budgets and clock arrival
------------------------------

Every port budget counts from the mean clock arrival at the block's registers,
as sign-off times them, and not from the clock pin. The table gives what the
chip may spend outside the block at the slow corner. The budgets are the
same at both grades, so at 1.4 GHz the block's side of every ``clk`` port path
is 26.4 ps shorter.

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
``constraints/cpr_func.sdc``, which takes the core period from the flow's
``CORE_PERIOD`` setting, and ``constraints/cpr_shift.sdc``. The hand-off gives
the functional constraints once for each grade with the period written in
(section Hand-off views). They take the mean arrival from the sign-off
command's ``at_mean_arrival`` procedure, which a chip-level timing run must
also provide. The procedure takes as the reference the ``clk`` register
nearest the mean arrival over every ``clk`` register. In flat timing the
reference is clocked 598.3 ps after the pin at SS and 343.5 ps at FF (``make
flat-timing``, both grades).

The tile's constraints split every path between the tile and the top as
shares of the period (Saar-CPR specification, section Port budgets of the
tile), so both parts shrink by 3.6% at 1.4 GHz. From release 3.0 the
broadcast and the clear (``in_cos``, ``in_sin``, ``in_clear``) give the top 57%
and the tile 43%, where release 2.1 gave the top 55%.

``make flat-clock GRADE=1400`` and ``GRADE=1350`` time both routed levels as
one netlist, with the BUFx4 driver at the ``clk`` pin and the late derate of
5%. They write ``build/flat/1400/6_final/clock_func_slow.log`` and
``clock_func_fast.log``, with the arrivals by level in ``clock_slow.txt`` and
``clock_fast.txt``, and the same files under ``build/flat/1350/``. A clock
arrival does not depend on the period, and the two grades give the same
figures:

==========================================  ============  ============
``clk`` arrival after the pin               SS            FF
==========================================  ============  ============
input port registers (1,545), mean          585.1 ps      335.7 ps
output port registers (1,537), mean         594.1 ps      346.7 ps
tile registers                              576.4 to      323.0 to
                                            626.1 ps      366.7 ps
top registers                               537.6 to      313.1 to
                                            621.0 ps      363.6 ps
insertion delay, latest of 39,552 sinks     626.1 ps      366.7 ps
skew over every sink                        88.6 ps       53.6 ps
==========================================  ============  ============

The latest sink is a rotator register of tile column 3, row 1, at both
corners. The lower tiles' clock pins come about 20 ps before those of the
upper tiles, and each tile spans 19 ps at SS from its earliest register to
its latest. The top's earliest register is a bit of the settings receiver's
active copy (537.6 ps at SS), which is clocked ahead on purpose (Saar-CPR
specification, section Clocking), and the root gate's enable register comes
next at 559.3 ps. In release 3.0 the skew was 66.2 ps at SS.

The 300 ps and 370 ps budgets hold only if the equalizer's output registers
and the demapper's input registers are clocked at the reference arrival. The
chip's clock spine must therefore deliver ``clk`` to both 598.3 ps after the
block's ``clk`` pin at SS and 343.5 ps after it at FF. The block's own port
registers are clocked later on average (table above), and sign-off already
times that difference inside the block. With a minimum delay of 0 ps on both
sides, any skew left between the chip's registers and the reference falls on
hold at the boundary. Flat timing leaves more than +15 ps of hold at FF there
(no stream input is among the worst hold paths that it lists, which end at
+15.0 ps), where release 3.0 left +1.0 ps. The APB budgets
leave far more room, and ``pclk`` reaches its 308 registers 245.8 to 281.3 ps
after the pin at SS and 153.2 to 173.7 ps at FF in the top's Liberty view
(section Liberty view against flat timing), without a driver or derate.

Liberty view against flat timing
--------------------------------

The top's Liberty views are timing models of the routed top with its tiles.
``make handoff`` and then ``make handoff-compare GRADE=1400`` and
``GRADE=1350`` on the build of run ``release-3.1`` compare the views at their
ports with the hand-off netlists and SPEF of both levels timed as one, each
with its grade's functional constraints. The comparison samples the ends and
middle of both stream buses, the valids and every APB port group, and writes
``build/handoff/compare/1400/compare.txt`` and
``build/handoff/compare/1350/compare.txt``. Both sides are timed without
driving cells, as the views are written, and without clock uncertainty. None
of the compared figures depends on the period, and the two grades give the
same table. It gives the largest difference, Liberty less flat, in each
group, as a magnitude over the latest and earliest register of each insertion
figure:

==============================================  ==========  ==========
figure                                          SS          FF
==============================================  ==========  ==========
input setup, stream and APB                     0.06 ps     0.04 ps
input hold, stream and APB                      0.00 ps     0.00 ps
clock to output, stream and APB                 0.79 ps     0.55 ps
``clk`` insertion, every register (39,528)      1.30 ps     0.57 ps
``clk`` insertion, input registers (1,545)      28.31 ps    19.12 ps
``clk`` insertion, output registers (1,537)     36.82 ps    16.36 ps
``pclk`` insertion, every register (308)        0.00 ps     0.00 ps
``pclk`` insertion, output registers (34)       10.73 ps    6.81 ps
==============================================  ==========  ==========

The port timing agrees to within 0.8 ps at both corners. The view carries one
insertion range for each clock pin, taken over all of its registers (``clk``
473.4 to 571.1 ps at SS and 277.8 to 333.9 ps at FF), so it cannot show the
narrower spread of the port registers, and the spine above is set from flat
timing. The view's insertion figures are taken without the driver and the
derate that ``make flat-clock`` includes, and on the hand-off SPEF rather than
a fresh extraction, so the two sets of figures differ.

Over the sampled ports at SS the view gives the stream inputs a setup of -234
to -286 ps and a hold of 379 to 461 ps at the pin, and the stream outputs a
clock to output of 666 to 752 ps. At FF the same figures are -141 to -184 ps,
229 to 255 ps and 378 to 415 ps.

Speed grades
------------

Both grades are judged on the same layout, built at 714.3 ps. Their
constraints differ only in the core period, and uncertainty, derates, the
top's port budgets in ps, the APB at 2.5 ns and scan shift at 100 MHz are the
same at both (Saar-CPR specification, section Speed grades). The margins on
the build of run ``release-3.1`` are:

=========================================  ==============  ==============  ========================================
margin                                     1.35 GHz        1.4 GHz         made by
                                           (740.7 ps)      (714.3 ps)
=========================================  ==============  ==============  ========================================
tile alone, setup at SS                    +19.53 ps       +1.05 ps        sign-off, configurations ``cpr_tile``
                                                                           and ``cpr_tile_1400``
tile alone, hold at FF                     +14.89 ps       +14.89 ps       the same
top alone, setup at SS                     +34.19 ps       +7.79 ps        sign-off, configurations ``cpr`` and
                                                                           ``cpr_1400``
top alone, hold at FF                      +9.82 ps        +9.82 ps        the same
flat, setup at SS (func)                   +26.6 ps        +0.2 ps         ``make flat-timing``, ``GRADE=1350``
                                                                           and ``GRADE=1400``
flat, hold at FF (func)                    +9.9 ps         +9.9 ps         the same
top's use of a tile port, closest to its   ``out_err``,    ``out_err``,    ``make flat-budgets``, both grades
share                                      454.5 of        454.5 of
                                           518.5 ps        500.0 ps
insertion delay and skew at SS (flat)      626.1, 88.6 ps  626.1, 88.6 ps  ``make flat-clock``, both grades
=========================================  ==============  ==============  ========================================

Hold does not depend on the grade. A period does not enter a hold check, and
both grades share one layout, so every hold figure is the same at both. The
top's +9.82 ps and flat +9.9 ps stay above release 2.0's +1.59 ps and +0.5 ps
(release 3.0: +1.99 and +1.0 ps).

The top alone has its worst setup path at both grades on the stream input
(``in_data`` into its input register), whose 300 ps budget is fixed in ps, so
it gives up the whole 26.4 ps at 1.4 GHz. Flat timing does the same on its
worst path, an upper-row stream input (``in_data[771]``), which keeps only
+0.2 ps at 1.4 GHz behind four hold buffers. The tile's worst
path is a settings input into the slicer (``in_clip_max``), whose budget is a
share of the period, so the tile keeps its 70% and gives up only 18.5 ps.

Power grid
----------

The block's supply pins are the top straps of its mesh on M9, read from
``build/cpr/views/cpr.lef`` (``make views-top``, run ``release-3.1``):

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
specification's figure).

The tile drops 0.135% at the 1.35 GHz grade's power and 0.144% at the 1.4 GHz
grade's, on its worse rail, against its 0.8%, and the top drops 1.91% and
2.00% against 2.2% (whole sign-off runs of the four configurations in ``make
signoff``, run ``release-3.1``; release 3.0's top dropped 1.83% and 1.92%). The closure plan expected about 1.94%
for the top at the 1.4 GHz grade's power (Saar-CPR specification, section
Closure plan at 1.4 GHz).

Power
-----

``make power GRADE=1350`` and ``GRADE=1400`` on the build of run
``release-3.1`` simulate the bench's workloads on the routed netlists over 256
cycles each, and report the power of the whole block in
``build/power/1350/power.txt`` and ``build/power/1400/power.txt``. Each grade
runs the bench with ``clk`` at its own period, so the 1.4 GHz figures come
from the bench run at 714.3 ps, not from the 1.35 GHz figures scaled. SS (0.63
V, 100 C) is judged and TT (0.7 V, 25 C) is for information. The SRAMs have a
typical view only, which both corners read, so their figures are estimates.

At 1.35 GHz (740.7 ps):

=======  ==========  =========  ==========  ==========  =========  ========
corner   workload    cells      clock tree  SRAMs       total      leakage
                                            (estimate)
=======  ==========  =========  ==========  ==========  =========  ========
SS       full load   210.50 mW  30.41 mW    178.69 mW   419.60 mW  4.92 mW
SS       half load   118.46 mW  18.48 mW    91.80 mW    228.75 mW  4.95 mW
SS       idle        10.96 mW   0.45 mW     3.28 mW     14.69 mW   5.02 mW
TT       full load   247.01 mW  38.89 mW    178.70 mW   464.60 mW  0.73 mW
TT       half load   137.36 mW  23.58 mW    91.81 mW    252.75 mW  0.74 mW
TT       idle        8.34 mW    0.48 mW     3.28 mW     12.10 mW   0.71 mW
=======  ==========  =========  ==========  ==========  =========  ========

At 1.4 GHz (714.3 ps):

=======  ==========  =========  ==========  ==========  =========  ========
corner   workload    cells      clock tree  SRAMs       total      leakage
                                            (estimate)
=======  ==========  =========  ==========  ==========  =========  ========
SS       full load   218.27 mW  31.55 mW    185.33 mW   435.15 mW  4.92 mW
SS       half load   122.76 mW  19.18 mW    95.15 mW    237.09 mW  4.95 mW
SS       idle        11.19 mW   0.46 mW     3.28 mW     14.93 mW   5.02 mW
TT       full load   256.31 mW  40.35 mW    185.34 mW   482.01 mW  0.73 mW
TT       half load   142.53 mW  24.47 mW    95.16 mW    262.15 mW  0.74 mW
TT       idle        8.63 mW    0.49 mW     3.28 mW     12.40 mW   0.71 mW
=======  ==========  =========  ==========  ==========  =========  ========

Cells are the registers and logic of both levels, and the clock tree is the
tree's buffers, inverters and clock gates with the wires that they drive.
Flops count their clock pins under cells. Leakage is that of the cells and
the tree, and it is the same at both grades because the netlists are. The
dynamic power grows with the clock, by about 3.7% at full load.

==========================================  ========  ========  =====
ratio at SS                                 1.35 GHz  1.4 GHz   limit
==========================================  ========  ========  =====
idle of the cells and the tree / full load  4.74%     4.66%     15%
half-load total / full-load total           54.52%    54.48%    58%
==========================================  ========  ========  =====

Both ratios are met at both grades (Saar-CPR verification plan, section Power
workloads). The SRAMs' view gives 178.7 mW at full load for the 25 SRAMs at
1.35 GHz and 185.3 mW at 1.4 GHz, about 7.1 and 7.4 mW each, against the
1.5 mW each that the drop counts.

APB
---

The registers take a 12-bit byte address. The control and settings registers
sit at 0x000 to 0x01C and the pilot store at 0x400 to 0x7FF, and every other
address ends with ``pslverr``. Local registers answer with no wait state. A
``STATUS`` or pilot-store access holds ``pready`` low for about 3 to 5 ``pclk``
cycles, and longer while a settings copy is in flight or the checker reads the
store. Settings written before ``CTRL.enable`` apply from the first word,
because the enable waits until their copy has been acknowledged. The pilot
table may be written before or after the enable, and rewritten while the
subcarrier runs: a write to entry 0 makes the span search look for the new
entry. ``INFO``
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
run ``release-3.1`` (``make checks checks-top``), spare flops included. They
are the same as in release 2.0:

=========  =====  ========================  ===============================================
chains     clock  flops                     contents
=========  =====  ========================  ===============================================
2c         clk    1,956                     chain 0 of tile c, then of tile c + 8, 978 each
2c + 1     clk    1,958                     chain 1 of tile c, then of tile c + 8, 979 each
16 to 23   clk    1,023 or 1,024            the top's ``clk`` flops, in 8 slices from west
                                            to east
24         pclk   306                       the top's ``pclk`` flops
=========  =====  ========================  ===============================================

``make flat-timing`` on the same build gives the shift mode +4.659 ns of setup
slack at SS and +9.9 ps of hold slack at FF, at both grades.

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

The functional constraints are written once for each grade from the
committed ``constraints/cpr_func.sdc`` and ``constraints/cpr_tile_func.sdc``,
with the grade's core period (714.3 ps in the ``_1400`` files, 740.7 ps in the
``_1350`` files) in place of the flow's ``CORE_PERIOD`` setting, so that a
chip-level run reads them without the project's environment. The two files of
a level differ in that line only. The shift constraints serve both grades.
The layouts, abstracts, Liberty views, netlists and SPEF are the same for
both grades.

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
* The SRAM column of the power tables, which is the same at both corners.

The static drop does not read the view, because the specification counts
each SRAM at 1.5 mW. The SRAMs also have no GDS in the kit, so the merged GDS leaves their area
empty.

Open items
----------

The block is not signed off at either grade. In run ``release-3.1`` the
whole sign-off runs of the tile pass at both grades (configurations
``cpr_tile`` and ``cpr_tile_1400``), and those of the top pass every check but
the die-area goal (``cpr`` and ``cpr_1400``). Three items
stand in ``signoff/pending`` for the top, and the die area is listed for both
of its sign-off configurations (``cpr`` and ``cpr_1400``):

* Die area. The outline is 68,743 um2 against the locked goal of 65,005 um2,
  the rule of the first RTL freeze on the netlists of the second. The tile
  columns abut and only the west channel stays. At 65,005 um2 the top's cells
  would fill 90% of the area left to them after placement and 105% in the
  final layout (runs ``top-abutted`` and ``top-area``).
* Top utilization. The top's own cells fill 39.3% of the area left to them at
  the floorplan (``make checks-top``), against 62%. The two tile rows and the
  SRAM row stack 199.4 um of height that holds few of the top's cells.
* Aspect ratio. The outline is 1.31 to 1 against about 1.5 to 1 with the long
  side east-west. The tile rows and the SRAM row fix the height at
  228.960 um, so 1.5 to 1 would take 343.44 x 228.96 um (78,634 um2)
  (Saar-CPR specification, section Top).

The chip has not given a bump map yet, so the drop rests on the map assumed in
section Power grid. Setup at 1.4 GHz is thin: flat timing keeps +0.2 ps on an
upper-row stream input (``in_data[771]``), and the tile +1.05 ps on its
settings inputs, which leaves little for a later ECO at that grade (runs
``control-fixes`` and ``release-3.1``). Hold at FF is +9.82 ps at the top alone
and +9.9 ps flat.
