Top: north strip for 32 buffers at LANES = 3
=============================================

At LANES = 3 every tile keeps its 96 bits in two buffer SRAMs, so the north
strip has to hold 32 of them besides the pilot store. We took the tile views
of the routed tile at LANES = 3 (37.152 x 82.890 um) and the top RTL with the
per-column copies, and tried two arrangements of the buffers with
``make floorplan-top`` on 6 threads, each followed by the router's pin-access
check (``make pin-access-top`` runs it on the placement).

Buffers turned into rows
------------------------

Four buffers turned R90 and R270 fit above each tile column as rows of
33.6 x 8.36 um, each tile's pair facing one band of logic. This gave the
lowest outline, 324.432 x 224.640 um with the top's cells at 33.5% of the free
area after synthesis. The pin-access check rejected it. After moving each SRAM
onto the M4 and M5 tracks (0.048 um pitch, offset 0.012), 48 pins of every
buffer still had no access point::

    #access points         = 4986
    #stdCellPinNoAp        = 1536
    [ERROR DRT-0073] No access point for u_span.u_buffer_0_0.u_macro/rdata_out[0] (fakeregfile_128x64).

These pins sit next to the ends of the SRAM's own M4 supply stripes, and only
a planar M4 wire reaches them, which needs the pin edge upright. Turned
buffers are therefore not used.

Upright buffers in one row
--------------------------

The kept floorplan stands all 32 buffers upright in one row. Word 0 of a tile
is mirrored (MY) and word 1 is not (R0), so both face their pins into a gap of
3.072 um between them, and neighbouring pairs stand back to back 0.432 um
apart. Pair 2c holds tile c and pair 2c + 1 tile c + 8, so every column has its
four buffers above it. The SRAMs sit at a y on the 0.048 um grid, where all
their pins have access points (``#stdCellPinNoAp = 0``). The whole die width
goes to the buffer row, so the pilot store and the control block moved into a
band between the tiles and the buffers, and the correction and output
registers fill a band along the north edge.

====================  ===========  =====================================
strip                 height um    holds
====================  ===========  =====================================
south                 4.320        input registers
tiles and channels    169.290      two rows, channels 3.024 and 3.510
middle band           25.110       pilot store, control, column sums
buffer row            33.600       32 buffers, read registers in gaps
north band            16.080       correction and output registers
====================  ===========  =====================================

The outline is 324.432 x 248.400 um. A north band of 8.64 um was tried first,
and 77 output registers then sat in the channels between the tiles, up to
175 um from their pins (output paths at -78 ps). The band was raised to
15.12 um before rounding. In the kept placement every output register lies in
the north strip and no output path is among the 60 worst.

Utilization
-----------

The top's own cells are 3,929.5 um2 after synthesis and 6,096.8 um2 after
placement, against 19,072.5 um2 of free area (outline less tiles and SRAMs
with a 1 um halo). That is 20.6% and 32.0%, far from the 62% target. The
channels, the south strip and the row channel alone hold about 7,050 um2, and
the north strip adds about 12,000 um2 because the buffers (33.6 um) and the
pilot store (21.6 um) stack to 57 um of height before any logic band. The
placed cells at 62% would need 9,834 um2, so the strip would have to lose
about 28 um of height. Turned buffers would have saved 17 um and failed pin
access. Face gaps of 1.9 um would free enough width to put the pilot store in
the buffer row and save about 18 um, at the risk of routing 290 pins into
each gap. Neither closes the gap to 62%.

=============================  ==============  ============
arrangement                    outline um      synthesized
=============================  ==============  ============
LANES = 2, pairs upright       324.4 x 159.8   22.7%
LANES = 3, rows (rejected)     324.4 x 224.6   33.5%
LANES = 3, one upright row     324.4 x 248.4   20.6%
=============================  ==============  ============

Not checked
-----------

Routing in the 3.072 um face gaps, each with about 290 signal pins and 128 tie
cells for the write masks, is only known to have pin access. Global routing
was not run.
