Tile: edge pins on every second track
=====================================

The pin script placed pins on any free M5 track, so a narrow tile would have
put neighbouring pins on adjacent tracks without a word. A trial with a core of
12 um showed it. Pins now keep at least two tracks apart, and the script stops
when an edge has too few places::

    Error: pdn.tcl, 9 pins: 177 pins and only 101 free M5 tracks on the edge

At the tile's own width the 177 north pins still fit, with about 0.19 um
between them. We ran the flow again from the floorplan on the same netlist.
Only the pin positions changed, and placement moved by its usual noise.

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
placed WNS (ps)             -11.7       -1.9
placed TNS (ps)             -55.0       -1.9
placed cells                9,620       9,606
tree latency (ps)           171 - 191   185 - 191
tree skew (ps)              20.0        6.4
routed WNS (ps)             +38.2       +33.8
routed hold (ps)            +6.9        +1.0
routing overflow (tracks)   1           6
DRC markers                 0           0
==========================  ==========  ==========

The worst placed endpoint is now the lane error sum
(``u_detector.product[1][1]`` to ``u_detector.error[13]``, -1.9 ps), with the
slicer's register 8 from ``in_inv_scale`` next at +0.6 ps. Hold after routing
keeps only 1 ps, so the 20 ps margin of the tree stage is about what routing
takes back. Sign-off timing was not run.
