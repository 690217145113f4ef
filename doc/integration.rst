Saar-CPR integration notes
==========================

Saar-CPR is one hard macro of 324.432 x 248.400 um on ASAP7. The equalizer
abuts its south edge and drives the 1,536-bit input stream straight into it,
the output stream leaves on the north edge towards the demapper, and the
clocks, resets, APB and scan enable come in at the south-west corner. The
block is not signed off. The tile is routed to GDS, while the top is placed
with a stock clock tree and is not yet routed, so the figures below come from
the placed top (run ``top-lanes3-place``) unless a row names another run.

Outline and pins
----------------

The outline is the one derived in the specification (section Floorplan).
Signal pins sit on every second M5 track (0.096 um apart) on the north and
south edges and on M4 on the west edge. Positions are from the placed DEF of
``top-lanes3-place`` and are set by the top's pin script, which finds the
tile columns and buffer pairs by query, so they follow the outline if it
changes.

=====================================  =====  =====  ========================================
pins                                   edge   layer  place
=====================================  =====  =====  ========================================
``in_data`` of tiles c and c + 8       south  M5     above column c, x = 3.024 + 40.176 c to
                                                     37.152 um further east
``in_valid``                           south  M5     middle of the edge (x = 160.236 um)
``scan_in`` 2c, 2c + 1 and 16 + c      south  M5     among the data pins of column c
``scan_in[24]``                        south  M5     west end, x below 3.024 um
``out_data`` of tile t                 north  M5     above the buffer pair of tile t (pair 2c
                                                     for tile c, 2c + 1 for tile c + 8)
``out_valid``                          north  M5     middle of the edge (x = 160.236 um)
``scan_out`` 2c, 2c + 1 and 16 + c     north  M5     above column c
``scan_out[24]``                       north  M5     west end, x below 3.024 um
``clk``, ``pclk``, ``rst_n``,          west   M4     y = 37.5 to 45.8 um
``presetn``, ``scan_en``, APB
=====================================  =====  =====  ========================================

The data pins of the two tiles of a column share that column's stretch of the
edge, so each bus runs straight north into the south strip and on to its tile.

Clocks and resets
-----------------

``clk`` (1.35 GHz) and ``pclk`` (200 MHz) are asynchronous to each other and
enter at the west edge 2.5 um apart (y = 40.620 and 38.124 um). The ``clk``
root gate and the always-on sequencer are fenced into the west channel next
to the pins, and the block's own tree reaches every other sink of either
clock. The chip drives each clock with the equivalent of a
BUFx4_ASAP7_75t_R, which is what sign-off assumes.

``rst_n`` and ``presetn`` are asserted low at any time and released through
synchronizers inside the block, each in its own clock domain. Their minimum
low times, the need for both clocks to run during either reset and what each
reset clears are given in the interface document (Saar-CPR interface, section
Resets). After ``presetn`` the subcarrier is disabled until software enables
it (section Enable and disable), and the input port stays closed until then.
The equalizer need not stop its stream, because words offered to a closed
port are dropped (section Ports). Neither reset needs a timing relation to
either clock at the pin, so the chip may drive them from any clock or none.

``scan_en`` is held at 0 in functional operation. The 25 chains are listed in
the interface document (section Test).

Port budgets and clock arrival
------------------------------

Every port budget counts from the mean clock arrival at the block's own port
registers, as sign-off times them, and not from the clock pin. The table
gives what the chip may spend outside the block at the slow corner.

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

The 300 ps and 370 ps budgets hold only if the equalizer's output registers
and the demapper's input registers are clocked at the same time as the
block's input and output registers. The chip's clock spine must therefore
match the block's insertion delay from the ``clk`` pin to the south-strip
input registers at the equalizer, and to the north-band output registers at
the demapper. With a minimum delay of 0 ps on both sides, any skew left
between the two sides falls on hold at the boundary.

Flat timing of the routed levels gives the clock arrival at the block's
stream registers (``scripts/flat``, run ``top-clock-closure``), as the late
arrival with the 5% derate:

====================================  ==========  ==========
registers                             SS          FF
====================================  ==========  ==========
input registers (1,545), mean         617.9 ps    345.1 ps
output registers (1,537), mean        617.8 ps    354.3 ps
every ``clk`` register, latest        641.2 ps    366.7 ps
skew over every ``clk`` sink          58.1 ps     42.9 ps
====================================  ==========  ==========

The tiles' registers are included, and the limit on the latest arrival is
650 ps. The spine must deliver the clock to the equalizer's output registers
and the demapper's input registers with these delays after the block's
``clk`` pin, at each corner.

Power grid
----------

The block's supply pins are the top straps of its mesh on M9:

=====  ====  ========================  ======  =========  ==================================
net    pins  direction                 width   pitch      position
=====  ====  ========================  ======  =========  ==================================
VSS    15    north-south, full height  1.6 um  21.6 um    x = 3.2 + 21.6 k um, k = 0 to 14
VDD    15    north-south, full height  1.6 um  21.6 um    x = 5.8 + 21.6 k um, k = 0 to 14
=====  ====  ========================  ======  =========  ==================================

Below them M8 carries east-west straps of the same width and pitch (12 a net,
at y = 3.2 + 21.6 k um for VSS and 5.8 + 21.6 k um for VDD), and M7 straps of
0.544 um on a 10.8 um pitch run over the whole block. The M7 straps join the
tiles' own grids at their M6 pins, which are 19 straps a net, 0.288 um wide,
across each tile on a 4.32 um pitch. The SRAMs have supply pins on M4 only and
get M5 straps of their own on a 2.16 um pitch. The top routes signals on M2
to M7, so M8 and M9 carry nothing but supply.

The static drop is shared out between the levels, 0.8% inside a tile from
its M6 pins and 2.2% in the top from the chip's bumps. We assume a bump map
over the block: bump sites on a 21.6 um grid, each over a pair of M9 straps,
which take the two nets in turn like the squares of a chessboard, so that each
net has a bump every 43.2 um along both axes (83 VDD and 82 VSS bumps).
Sign-off takes each bump as three feed points on its own net's M9 strap, over
the 15 um height of a pad, and ``scripts/power_grid/bump_sources.py`` writes
them from the floorplan. With one bump a net every 43.2 um on a staggered grid
and the M8 and M9 straps every 21.6 um, the north strip dropped 3.6% on VSS,
so the straps now stand every 10.8 um. A coarser bump map must be entered as
sources before the drop figure means
anything for the chip. Each SRAM is counted at 1.5 mW.

Power
-----

The power scripts run the bench's workloads on the final netlists over 256
cycles each and report standard-cell power at TT, the SRAMs apart
(``make power``, in the CI run of commit 1bd0b91, record ``signoff``):

==============  =========  ========  ==========  ========  ========
workload        total      clock     registers   logic     leakage
==============  =========  ========  ==========  ========  ========
full load       277.8 mW   37.4 mW   101.9 mW    137.8 mW  0.63 mW
half load       154.8 mW   22.1 mW   55.5 mW     76.6 mW   0.63 mW
idle            7.77 mW    0.54 mW   0.62 mW     6.06 mW   0.55 mW
==============  =========  ========  ==========  ========  ========

Half load is 55.74% of full load and idle 2.80%. The idle figure is mostly
the input stream's buffers, which the equalizer's traffic still toggles while
the subcarrier is disabled. The SRAMs' own views give 238 mW at full load,
against the 1.5 mW each that the specification counts.

Hand-off views
--------------

The views are built by make into ``build/``, and the SDC files are in
``constraints/``.

==================  ==================================  ==================================
view                tile (``cpr_tile``)                 top (``cpr``)
==================  ==================================  ==================================
netlist             ``make final-tile``, routed         ``make final-top``, routed, the
                                                        tile as an instance
LEF abstract        ``make views-tile``                 ``make views-top``
Liberty, SS FF TT   ``make views-tile``, one corner a   ``make views-top``, one corner a
                    session, on extracted wires         session, on the final SPEF
DEF                 ``make final-tile``, after fill     ``make final-top``, after fill
GDS                 ``make final-tile``                 ``make final-top``, the tiles'
                                                        GDS merged in
SPEF                ``make final-tile``                 ``make final-top``
SDC                 ``cpr_tile_func.sdc`` and           ``cpr_func.sdc`` and
                    ``cpr_tile_shift.sdc``              ``cpr_shift.sdc``
==================  ==================================  ==================================

The files are in ``build/cpr_tile/orfs/results/asap7/cpr_tile/base/`` and
``build/cpr/orfs/results/asap7/cpr/base/`` (``6_final.*``), the views in
``build/cpr_tile/views/`` and ``build/cpr/views/``. The views are written
from the constraints without their driving cells, and the SRAM figures in
them rest on the SRAMs' typical-only view, so they are estimates. The SRAMs
themselves have no GDS in the kit, and the merged GDS leaves them empty.

Not yet delivered
-----------------

* A bump map from the chip. The drop figures rest on the map assumed above.
* Sign-off of the top: the misses stand in ``signoff/pending``.
