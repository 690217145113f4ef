Top outline with abutted tile columns
=====================================

This is the fifth layout aimed at the outline of the second freeze, 65,005 um2
(``top-outline`` recorded the other four). Its seven column channels of 2.16 um
and the two edge channels of 3.024 um took 3,686 um2 over the height of the
tile array and held no cells. They carried the tiles' clock pins, on the
tiles' west edges, and some of the top's vertical wires. We moved the tile's
clock pin to the middle of its north edge, hardened the tile again on its
frozen outline of 303 rows, and abutted the columns. Each column's clock buffer
in the row channel now drives the lower tile's pin beside it and the upper
tile's pin over that tile on M7. The hold and scan changes of ``top-area``
went into the same runs. Every layout was judged at placement and global
route on 8 threads, and the last was routed.

================================================  ================  ========  ====================================
layout                                            outline um        die um2   result
================================================  ================  ========  ====================================
7f1269f: channels of 2.16 um, edges of 3.024 um   318.384 x 228.96  72,897    global route 374 over, routed clean
E0: columns abutted, no edge channels, APB and    297.216 x 228.96  68,050    global route 32,409 over, stopped
clock pins at the west end of the south strip
E: columns abutted, west channel of 3.024 um      300.240 x 228.96  68,743    global route 3,893 over, routed
                                                                              with 0 violations
================================================  ================  ========  ====================================

Layout E0
---------

E0 also dropped the west channel. The clock, reset and scan-enable pins went to
the west edge beside the south strip, the 82 APB pins to the south edge west
of column 0's input words, and the sequencer's fence to the west end of the
south strip. Global routing ended far over its tracks::

    M2   10,017   M4   11,234   M6   11,027       total 32,409
    [GRT-9011] Tightest area (30.8, 4.6) (33.1, 6.8) um: 319% of what detailed
    routing can fill; 23.2% of the die is above 100%.

The APB wires now ran east along the 4.32 um south strip beside column 0's
input words, and the row channel, which had taken some of the vertical wires
through the column channels before, ran 17,185 tracks over between columns 2
and 4. The review of the change (design review, F2) also found four M5 supply
straps that the grid had stretched across tile 0, over its pins ``in_data[0]``
and ``out_rot_data[0]`` to ``[2]``. The same run kept the timing-driven
placement from keeping its buffers: the placement repair then added 3,741 slew
and load buffers, and the placed cells fell only from 5,935 to 5,850 um2, so
that setting went back.

Layout E
--------

E keeps the west channel with the corner pins on the west edge, as in
7f1269f, and drops only the column channels and the east channel. Global
routing ends 3,893 tracks over, nearly all of it horizontal in the row
channel between columns 2 and 5. The nets there are mostly the control
block's wires to the lower row (the settings copies and the broadcast), which
now come down over the upper tiles on M7 and run along the channel. Detailed routing then ends with 0 violations.

The ECO first read setup +2.4 ps and hold +8.3 ps. Flat timing of the routed
levels then read the output ``out_data[550]`` at -20.6 ps at SS, where this
level's own timing read +30.5 ps: flat timing counts the output budget from
the mean clock arrival over every register, tiles included, which comes
about 20 ps before the top's own port registers and shares less clock path
with the launching register. The path ended in a BUFx2 of 109 ps ahead of the
pin. The ECO now sizes the outputs against a budget 40 ps shorter, and flat
timing reads +10.2 ps setup at SS (the tile's error sums into the column sums)
and +3.9 ps hold at FF.

===========================================  ===================  ===================
figure                                       7f1269f              E (d770e47)
===========================================  ===================  ===================
die                                          72,897 um2           68,743 um2
rule's utilization (synthesized cells)       27.8%                39.2%
top's cells placed / final                   5,935 / 7,284 um2    5,818 / 6,750 um2
hold pads, final                             15,411               8,197
global route overflow                        374                  3,893
router DRC                                   0                    0
flat setup, SS                               +12.4 ps             +10.2 ps
flat hold, FF                                +15.3 ps             +3.9 ps
insertion delay, SS / FF                     599.7 / 348.0 ps     625.8 / 374.9 ps
skew, SS / FF                                72.0 / 46.1 ps       67.1 / 57.5 ps
===========================================  ===================  ===================

The flat figures of E are from ``make flat-timing`` and ``make flat-clock``
in ``make signoff`` of release 1.1 (``release-1.1``), which rebuilt the same
final DEF (md5 f6aaf38cd248) from a clean checkout.

What limits the outline
-----------------------

At the rule's outline of 65,005 um2 the area left to the top is 6,439 um2. The
top's cells fill 5,818 um2 after placement and 6,750 um2 in the final layout,
90% and 105% of it, before any room for routing. In E the band under the
SRAMs is 73% full and the row channel and the south strip 65% and 66%, and
global routing is already over in the row channel, so no strip can lose a row
of 2.16 um. The SRAM row's gaps are 8% full, but logic placed there overflowed
global routing in ``top-outline``. The outline now misses the goal by
3,738 um2, against 7,892 um2 before. ``cpr:goals:die_area_um2`` and
``utilization_top`` stay in ``signoff/pending`` with the figures of E.
