Top outline with 24 buffer SRAMs
================================

The span buffer now takes 24 SRAMs, three over each tile column, and the top
was laid out again around one SRAM row. The aim was the outline of RTL freeze,
67,951 um2 at about 1.5 to 1, and the same rule on the new netlists gives
65,005 um2 (tiles at 70%, 24 buffers and the pilot store with a halo of 1 um,
the top's 3,992.2 um2 of synthesized cells at 62% of the rest). Each layout
below was judged at placement and global route on 8 threads, and the last
was routed.

==========================================  ==============  ========  ====================================
layout                                      outline um      die um2   result
==========================================  ==============  ========  ====================================
RTL freeze: 32 SRAMs, pilot band             324.4 x 250.6   81,290    routed, 21.7% at the floorplan
A: logic in 6 and 4 um gaps between SRAMs    316.7 x 213.8   67,714    global route 743,888 over
B: band of 5.67 um under the SRAM row        316.7 x 222.5   70,450    global route 61,447 over
C: south strip 4.32, row channel 7.83 um     316.7 x 226.8   71,818    global route 6,468 over
D: row channel 9.99, edge channels 3.024    318.4 x 229.0   72,897    global route 1,119 over, routed
                                                                      with 0 violations
==========================================  ==============  ========  ====================================

Layout A
--------

A keeps the 2.16 um south strip and puts the read, correction and output
registers into the gaps between the SRAMs (face gaps of 6 um, pin gaps of
4 um, a control gap of 11.5 um beside the pilot store), over a band of
5.67 um. The north strip held 3,164 um2 of cells in 5,636 um2 of rows, and the
placer pushed the pilot checker half into the row channel, which left its
comparators at -224 ps after placement. Global routing ended 97% of the die
over its tracks::

    M2   126.03%   M4   134.25%   M6   160.69%
    [GRT-9011] Tightest area (238.3, 171.0) um: 618% of what detailed routing can fill

Every face gap carried the data wires of two SRAM pin edges, about 290 nets,
besides the registers' own pins. A fence for the checker in the row channel
did not help: an exclusive fence shuts out the checker's own gates, whose
names the synthesis does not keep, and the placer then strung its paths
between the row channel and the band (-540 ps); an inclusive one made the
placer count the whole row channel as taken (GPL-0301).

Layouts B and C
---------------

B moves the registers into a band of 14.31 um under the SRAMs and narrows
the gaps to 3.5 and 3.0 um, with soft blockages along the pin edges. Setup
after the tree met (+4.4 ps) and the north strip routed, but the south strip
(2.16 um) and the row channel (5.67 um) overflowed horizontally. C restores
the 4.32 um south strip and widens the row channel to 7.83 um; 6,468 tracks
were still over, in the row channel. About half of the upper row's input
registers sat in the south strip next to their input pins, and their gates'
trees spanned both strips and ran 115 ps late against the other port
registers, so that 1,117 input ends missed hold by up to 126 ps after the
tree. A placement step now moves those registers below the tile pins that
they drive.

Layout D
--------

D widens the row channel to 9.99 um, under the 10 um limit, and gives the
west and east edges channels of 3.024 um. The column channel beside the
east tiles had been blocked only 2.16 um wide, and the placer put some of
column 7's span registers into the strip left beside it, whose wires then
ran up the east edge. With the whole edge blocked, global routing ended 1,119
tracks over in the south strip's west end and detailed routing ended with 0
violations.

The ECO stage first read the routed top at -6.0 ps setup (the span's
correction paths in column 2) and +1.7 ps hold. Its full setup repair was
taken back, and its hold repair padded every end near the margin with 973
buffers and took setup to -81 ps, and its port buffer on the core reset
added 85 ps to the reset's path. It now sizes cells for setup, pads only the
ends that miss the hold margin, and buffers the reset's port only when a flop
reads it at the pin.

What limits the outline
-----------------------

The two tile rows and the SRAM row stack 199.4 um of height that holds few of
the top's cells, the channels that the tiles need hold none, and the top's
cells grow by half from synthesis to placement (scan flops, repair and hold
buffers): 5,913 um2 after placement and 7,093 um2 after the tree in layout D.
At 65,005 um2 the free area is 6,439 um2, which the placed cells would fill to
92% and the cells after the tree would overfill. Both die area goals stay in
``signoff/pending`` after these four layouts, with 72,897 um2 as the best that
routes.
