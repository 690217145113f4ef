Release 1.0
===========

Release 1.0 of Saar-CPR is commit ababbfb. Its RTL, constraints, flow and
sign-off configuration are those of commit 8a637bf, on which the runs below
were made; the later commits change documents, records and the recorded
sign-off figures only. The block is
**not signed off**: the top's die area and starting utilization miss their
targets, as listed below.

Sign-off runs
-------------

``make signoff`` ran on a clean checkout of 8a637bf, after CI had built both
levels from it in the same folder, so every stage was current and no layout
stage ran again. It ran the whole sign-off of the tile and then of the top,
and our own scripts. A whole run of the top with ``--record`` then wrote its
figures again for the new layout, and ``signoff run --release`` ran on the
tile, from a checkout of 63c2eb9 that reads the same build. The top's release
run followed on a checkout of 8e404a0, after a whole run of the tile on the
same build. It fails on the die-area goals alone, since a release run allows
nothing open; its other 29 checks pass. The runs and short excerpts of their
reports are in ``runs/2026-12-23-release-1.0.rst`` and ``runs/excerpts/``.

==========  ==========================================  ==========================================
level       ``make signoff``                            release and record runs
==========  ==========================================  ==========================================
cpr_tile    SIGNOFF PASS, 26 checks passed              ``--release``: SIGNOFF PASS, 27 passed
cpr         SIGNOFF FAIL, 27 passed; ``record`` held    ``--record``: SIGNOFF OPEN, 28 passed,
            the old layout's figures; ``goals`` open    ``goals`` open; ``--release``: SIGNOFF
                                                        FAIL, 29 passed, ``goals`` failed
==========  ==========================================  ==========================================

Hand-off views
--------------

``make handoff`` builds, from a checkout, the views of the top and of the tile
as its macro into ``build/handoff``, with a manifest of sizes, checksums, the
commit and the target that made each file (Saar-CPR integration notes,
section Hand-off views):

* the merged GDS with filler and decap cells;
* the LEF abstract, with the top's supply pins on M9 and the tile's on M6;
* Liberty at SS, TT and FF, each written from the routed database and its
  extracted parasitics with one corner loaded, from an SDC without
  ``set_driving_cell``;
* the gate-level netlist, with and without supply pins;
* the SPEF of each level, which serves every corner, since the kit gives one
  set of extraction rules;
* the SDC of each mode.

Power
-----

From the bench's workloads on the final netlists and parasitics
(``make power``, layout of 37fd94e). SRAM figures rest on the SRAMs'
typical-only view and are estimates.

=====  =========  ==========  ==========  =========  =========
corner workload   cells mW    clock mW    SRAM mW    total mW
=====  =========  ==========  ==========  =========  =========
SS     full load  205.50      29.22       178.68     413.40
SS     half load  115.04      17.07       91.80      223.91
SS     idle       9.43        0.48        3.28       13.18
TT     full load  243.27      37.31       178.69     459.27
TT     half load  134.72      21.74       91.80      248.26
TT     idle       7.47        0.51        3.28       11.26
=====  =========  ==========  ==========  =========  =========

Idle is 4.22% of full load at SS on standard cells with the clock tree
(target 15%), and half load 54.16% of full load on total power (target 58%).

Open items
----------

* Die area: 72,897 um2 (318.384 x 228.960 um) against the locked 67,951 um2
  of the first RTL freeze and the 65,005 um2 that the same rule gives on the
  netlists of the second. The two tile rows and the SRAM row stack 199.4 um of
  height that holds few of the top's cells, the channels hold none, and the
  top's cells grow by half from synthesis to placement. Layouts of 67,714,
  70,450 and 71,818 um2 overflowed global routing (``top-outline``).
* Starting utilization of the top: 29.4% against 62%, for the same cause.
* The static drop rests on an assumed bump map of 43.2 um a net; a bump map of
  the chip must replace it.
* Weaknesses found by review and not fixed in this layout (Saar-CPR design
  review, E2 and E3): part of the band's registers stand in the row channel,
  and some top-side crossings use more than the specification's share, which
  the tile's shorter side makes up. A tile closed again to its full shares
  must be timed flat before use.
