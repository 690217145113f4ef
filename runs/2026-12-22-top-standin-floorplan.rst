Top: floorplan and power grid on stand-in views
================================================

Before the tile views and the top RTL existed, we built the top's floorplan,
power grid, pin placement and scan scripts against stand-ins: a tile of
36.072 x 75.6 um with registered ports and the real pin names, M6 supply
stripes as pins, and a rough top netlist with the real ports, the 16 tiles, the
17 SRAMs and about 4,800 flops. Neither stand-in is kept in the repository. The
commands were ``make floorplan-top`` and ``make place-top`` with the stand-in
views given as ``TILE_LEF``, ``TILE_SLOW_LIB`` and ``TILE_FAST_LIB``.

Outline
-------

The outline follows from the tile and the strips that the data flow needs. The
tiles stand on a column pitch of the tile width plus the channel, rounded up to
0.432 um so that rows and M4 and M5 tracks line up in every copy, and on a row
pitch rounded to 2.16 um. The north strip is the buffer SRAM height plus a band
of 8 rows on each side, and the south strip holds 16 rows of input registers.
The outline grows beyond that least height only if the top's cells would
exceed 62% of the free area, which is the outline less the tiles and the SRAMs
with a 1 um halo.

With the stand-in tile this gave 314.28 x 198.72 um and a top at 18 to 23% of
its free area. The 62% target cannot be reached with two rows of tiles and an
SRAM row: the channels alone hold more free area than the top's cells need at
62%.

What failed
-----------

* The macro placer of the flow, run after our own placement, put a halo
  blockage around each of the 33 macros. In channels of 2.8 um that
  left 3,224 um2 of the 12,358 um2 of rows to the placer. ``MACRO_PLACE_HALO``
  is now ``0 0``.
* The first macro grid halo of 0.5 um overlapped rows (PDN-0008); it is now
  0.2 um across and 0.5 um along the rows, inside the rows' own halo.
* The M8 and M9 straps need 1 um spacing at their length (PDN-9521).
* The stand-in tile's timing model gave a 573 ps clock-to-output, which made
  the placer insert 14,000 rebuffers. Its figures say nothing about the real
  tile, so only the floorplan and grid results of this run carried over.

===========================  ==============  ==============
figure                        first try       after fixes
===========================  ==============  ==============
free rows for the placer      3,224 um2       12,358 um2
macro halo blockages          33              0
soft blockages (pair backs)   6               6
scan chains, clk              not stitched    8 of 693-694
scan chain, pclk              not stitched    1 of 302
===========================  ==============  ==============

The tap and end cap cells number about 12,000 to 15,000, two for every row
segment in the narrow channels. They are left out of every cell count.
