Tile port budgets against the routed top
========================================

The design review of the 24-SRAM layout found that some top-side crossings
take more than the share of the period that the specification gives the top
(finding E3), so that a tile closed again to its own constraints would fail
flat timing. ``make flat-budgets`` now measures, in flat timing of both routed
levels at SS, what the top takes of each tile port: an input's arrival after
the tile's late clock, an output's required time before its early clock. The
shares are read from the tile's functional constraints.

On the release 1.0 layout six groups were over their share::

    flat: in_cos              342.5     296.3  column[5].row[1].u_tile/in_cos[8]
    flat: in_sin              348.7     296.3  column[4].row[1].u_tile/in_sin[0]
    flat: in_radius_sq        286.7     222.2  column[1].row[1].u_tile/in_radius_sq[5]
    flat: out_err             460.1     407.4  column[2].row[1].u_tile/out_err[1]
    flat: out_rot_valid       449.6     407.4  column[4].row[1].u_tile/out_rot_valid
    flat: scan_in             397.8     296.3  column[5].row[0].u_tile/scan_in[1]

Causes
------

* The broadcast and the clear have one copy a column, which serves both
  tiles, so the wires to one of them cross the other tile. The plan's 40%
  assumed a single tile.
* The error sum meets the column adder in the band, and the rotated valid the
  span buffer's write side, so the top's side holds logic after a wire of up
  to 200 um. The tile's side of both leaves from a register.
* In functional mode the lower tile's scan chains start at the top's own scan
  inputs, whose budget of 297 ps comes first.
* The upper row's settings copies stood in the row channel under their tile,
  85 um from their pins on its north edge, with their clock gates. Each tile
  has its own copy so that it can stand next to its pins, but the placer had
  put all sixteen gates, and the upper row's registers, between the rows.

Fixes
-----

* Tile constraints: the broadcast and clear give the top 55% of the period,
  the error sum and rotated valid 70%, the scan inputs 60%. At the old shares
  the tile's own sign-off had 139 ps of slack on the error sum, 143 ps on the
  rotated valid and 212 ps on the scan inputs, so the tile keeps room.
* The tile's outline stays at the 303 rows of the second RTL freeze. The new
  constraints gave a netlist 1.1% larger (13,991 cells against 13,720), which
  at 70% would have taken three more rows and moved every macro at the top.
  It now fills the same outline to 70.7%.
* A step after the top's global placement puts every tile's settings copy,
  its output inverter and its clock gate just north of the tile's settings
  pins (``flow/cpr/settings_registers.tcl``).

Runs
----

Each run rebuilt the top, and the tile where its constraints changed, on 8
threads, and was judged by flat timing and ``make flat-budgets``.

=================================  =============  ============  ==============  ===============================
run                                flat setup SS  flat hold FF  over share      remark
=================================  =============  ============  ==============  ===============================
release 1.0                        +3.6 ps        +8.7 ps       six groups      the budgets above
new shares, clear at 40%           +3.0 ps        +13.7 ps      ``in_clear``    329.3 ps against 296.3 ps: the
                                                                                clear has one copy a column too
new shares, clear at 55%           -7.0 ps        +11.2 ps      none            a hold pad on column 0's sum
repair with a 15 ps setup margin   +12.4 ps       +15.3 ps      none            kept
=================================  =============  ============  ==============  ===============================

The third run missed flat setup on one column sum::

    column[0].row[1].u_tile/tile_error[0]$_DFF_P_/QN
    ...
      46.06 1223.43 ^ hold29595/Y (HB2xp67_ASAP7_75t_R)
                               1223.48   data arrival time
                               1216.44   data required time
                                 -7.04   slack (VIOLATED)

The hold pad was put in by the repair after the clock tree, whose own timing
reads the tiles through their views and let the pad take setup down to zero
there. In flat timing the same end had 34 ps of hold with the pad, about 12 ps
without it, and 7 ps less setup than the views showed. The repair after the
tree now keeps the 15 ps setup margin that the ECO already kept, and its hold
pads respect it. The ECO's hold pass names the same margin.

Result
------

The kept layout, on the release outline (72,897 um2):

==========================  ===================  =====================
figure                      release 1.0          this layout
==========================  ===================  =====================
flat setup, SS              +3.6 ps              +12.4 ps
flat hold, FF               +8.7 ps              +15.3 ps
insertion delay, SS / FF    631.3 / 378.1 ps     599.7 / 348.0 ps
skew, SS / FF               72.7 / 51.5 ps       72.0 / 46.1 ps
global route overflow       1,119                374
router DRC                  0                    0
==========================  ===================  =====================

Top's use of each tile port against its share (``make flat-budgets``, SS):

===============  ===========  ===========  =========
ports            release 1.0  this layout  share
===============  ===========  ===========  =========
in_data          162.7 ps     196.5 ps     296.3 ps
in_valid         237.0 ps     253.2 ps     296.3 ps
in_clear         268.0 ps     341.3 ps     407.4 ps
in_cos           342.5 ps     393.0 ps     407.4 ps
in_sin           348.7 ps     403.8 ps     407.4 ps
in_inv_scale     212.9 ps     174.7 ps     222.2 ps
in_radius_sq     286.7 ps     189.2 ps     222.2 ps
in_clip_max      221.9 ps     170.6 ps     222.2 ps
scan_in          397.8 ps     388.3 ps     444.4 ps
out_rot_data     331.4 ps     279.8 ps     407.4 ps
out_dec          159.2 ps     98.7 ps      407.4 ps
out_dec_valid    207.7 ps     144.6 ps     407.4 ps
out_err          460.1 ps     485.3 ps     518.5 ps
out_err_valid    277.7 ps     231.5 ps     407.4 ps
out_rot_valid    449.6 ps     378.9 ps     518.5 ps
scan_out         379.0 ps     343.2 ps     407.4 ps
===============  ===========  ===========  =========

The shares of the release 1.0 column were 296.3 ps for the broadcast, the
clear and the scan inputs and 407.4 ps for every output. The broadcast is now
the closest, ``in_sin`` 3.6 ps under its share. The stream, the broadcast and
the clear read 16 to 73 ps higher than on the release layout; the cause was
not traced.

Sign-off
--------

Both levels had a whole sign-off run with ``--record`` on commit 7f1269f, the
tile first, on the build of the kept layout (excerpts
``runs/excerpts/2026-12-23-tile-budgets-cpr_tile.txt`` and
``-cpr.txt``)::

    SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF OPEN cpr (not signed off): 28 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, faults, record

==========================  ===================  =====================
figure                      release 1.0          this layout
==========================  ===================  =====================
tile setup / hold           +5.98 / +16.4 ps     +12.98 / +18.3 ps
top setup / hold            +3.41 / +8.91 ps     +12.03 / +17.99 ps
top clock port skew, SS     32.3 ps of 37.0      17.5 ps of 37.0
top drop VDD / VSS          1.52% / 1.64%        1.63% / 1.62%
tile drop                   0.14%                0.15%
top power (sign-off)        202.11 mW            201.88 mW
top wire length             710,410 um           680,050 um
==========================  ===================  =====================

The record runs wrote these figures to ``runs/signoff.csv``. No
``--release`` run was made on this layout; release 1.0 stays commit ababbfb.
Our own scripts on the same build passed: scan shift through all 27 chains,
the four-state reset runs, flat timing, clock and budgets with their fault
runs, equivalence of both routed netlists, power and its fault run, and loop
latency (18 cycles); ``utilization-top`` fails as ``signoff/pending`` lists.
