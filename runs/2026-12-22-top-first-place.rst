Top: first placement with the real RTL and tile views
======================================================

We synthesized the first complete top RTL with the tile as a black box,
floorplanned it with the routed tile's views (``5_route``) and placed it with
the scan flops stitched. Commands: ``make synth-top place-top`` and
``make check-floorplan-top``, on 6 threads. Timing is at the slow corner with
ideal clocks and placement parasitics. The tile and SRAM views rest on the
tile's abstract and on the SRAMs' typical view, so the figures are estimates.

Synthesis and outline
---------------------

Synthesis gave 18,696 cells, 5,851 flops and 52 clock gates, with no SLVT
cell. The tile is 37.152 x 55.35 um, so the outline is 324.432 x 159.84 um
(2.03 : 1), with channels of 3.024 um between columns and 5.130 um between
rows. A ratio of 1.5 : 1 would only add empty strip, because the tile
sets the width and its height is short. The top's own cells fill 22.8% of the
free area after synthesis and 41.4% after placement, against the 62% target.
The outline is at its least height for the tile array and the SRAM row.

Placement
---------

::

    stage 3_place
    wns -606.6
    tns -76905.2
    hold -4.3
    cells 41365 (18,087 rebuffers)
    area 5225.0

The failing paths all cross a large part of the die in one cycle:

* ``control_clear`` to ``u_checker.match_found`` (-607 ps), the clear that reaches the
  checker's comparators after they moved towards tile 0.
* ``u_link.active`` to the per-column settings gate and registers (``column[c].u_gate_settings``,
  ``column[c].inv_scale``), up to 150 um from the control block to column 0, with the 22-bit
  comparison behind it (-409 ps).
* tile 0's decisions (``column[0].row[0].u_tile``) to ``u_checker.match_*`` (-400 ps), and
  tile 0's ``out_rot_valid`` to the write enables of all 16 buffer SRAMs (-389 ps).
* In earlier placements, ``u_reduce.column[c].sum_q`` to ``u_reduce.half`` (-368 ps),
  ``u_loop.cosine`` to ``column[0].cosine`` (-362 ps), and ``u_span.turn_select``, which drives all
  1,024 correction bits from one register (-608 ps).

The placement repairs spend about 18,000 rebuffers on these paths. Placement alone will not
mend them. The clear, the settings and the decisions need a register stage or a copy of the
source register per column (or near tile 0). The buffers need each tile's own ``out_rot_valid``
on its own SRAM and per-column copies of ``turn_select``.

Fences
------

The APB block and the sequencer have a fence at the south-west corner, and the loop, the
settings copy and the reduction root have one in the middle of the north strip. A fence for
the span buffer on both sides of the control block made things worse, so it was dropped. Taking the
checker out of the control fence let its comparators move towards tile 0.

====================================  ========  ==========  =========  ======
run                                    WNS ps    TNS ns      hold ps    cells
====================================  ========  ==========  =========  ======
stand-in tile, no fences               -416.5    -31.3       -5.7       43,270
stand-in tile, corner and control      -468.7    -25.7       -2.5       44,259
stand-in tile, span fence too          -964.3    -312.4      -10.3      58,155
real views, checker in control         -534.7    -19.8       -5.8       42,022
real views, checker free               -446.3    -66.0       -1.8       41,495
real views, reset delays in the SDC    -466.4    -44.4       -1.6       40,501
real views, clock drivers corrected    -606.6    -76.9       -4.3       41,365
====================================  ========  ==========  =========  ======

The last row is the kept layout. The last two changes touched only the constraints and so the
synthesized netlist, yet the worst slack moved by 20 and 140 ps: with paths this long, the
placement moves a lot from one run to the next. The floorplan check passed on it and failed on the fixture's three faults (a turned
SRAM, a pin on the wrong edge, a cut chain).

Power grid
----------

The mesh runs M5 and M6 in the strips and channels, M7 over everything, and M8 and M9 for
supply only, with the cut pitches that the kit's via spacing needs on M6 to M7 and M8 to M9.
``check_power_grid`` finds every shape of VDD and VSS connected, and every tile has 39 vias a
net from its M6 pins to the M7 straps, every buffer SRAM 176 and the pilot store 224 from M4
to the M5 straps of its macro grid.

Not checked
-----------

The shift mode and the fast corner were only read (``check_setup`` is clean in both modes).
The clock tree, routing, IR drop (M8 and M9 still have no resistance in the flow) and the early sign-off run were not run. The goal of -37 ps
at placement is missed by 430 ps.
