Top: lvs wells on the merged layout
===================================

Sign-off of the top failed the ``wells`` item of ``lvs``, and the pending list
gave the check itself as the cause. We ran the group alone on both levels of
commit 854f980 (``--only lvs``), read the merged GDS with KLayout's Python
module, and compared it with the tile's own GDS.

::

    OPEN  lvs          6 of 7 items passed, 342 s
            fail wells: 2432 n-wells reach no tap (fill every row): 182.304,132.57 um, 222.48,132.57 um, 262.656,132.57 um, 302.832,132.57 um, 302.832,161.73 um and 2427 more
            note: traced to their pins, and not checked inside: cpr_tile

The tile alone passed all 7 items.

What the merged layout holds
----------------------------

* The merge keeps the hierarchy. The top cell ``cpr`` references the cell
  ``cpr_tile`` 16 times, and ``cpr_tile`` holds its 181,278 instances. No cell
  is renamed or flattened.
* The tile's taps are 758 instances of the kit's ``TAPCELL_ASAP7_75t_R`` (an end
  cap at each end of its 303 rows and 152 inside them), as in the tile's own
  GDS. The top's own rows hold 7,048 ``TAPCELL_ASAP7_75t_L``. The two levels
  used two different tap masters, since the tap follows each level's first
  threshold voltage.
* Every n-well of a tile spans two rows, so each tile has 152. The markers
  stand at their centres, and 16 x 152 = 2,432: every n-well of every tile was
  reported.
* The n-wells are the same as in the tile alone. At the first marker (tile
  ``column[4].row[1]``) the n-well spans x 164.268 to 200.340 um and y 132.435
  to 132.705 um, which is the tile's own well (0.540 to 36.612 um, 39.555 to
  39.825 um) moved by the tile's origin. It touches no n-well of the top, and
  holds three taps: the end caps at x 164.268 and 200.232 um and one at
  189.216 um. All 3,910 n-well polygons of the merged layout (2,432 of the
  tiles, 1,478 of the top) touch a tap in our own geometry probe.

Cause and fix
-------------

The taps are drawn and kept as instances, and the tap spacing is that of the
tile alone, which passes. The check counted the top's LVT taps and none of the
tile's RVT taps. The tile now takes the top's master (``TAP_CELL_NAME`` in
``flow/cpr_tile/config.mk``). We rebuilt the tile and merged the top's
unchanged final DEF again with the new tile GDS, through the flow's own GDS
step with ``TILE_GDS`` as in ``flow/cpr/final.mk``:

::

    PASS  lvs          7 of 7 items passed, 346 s
            note: nothing fails under the pending row cpr:lvs:wells in signoff 1.6d: remove the row if its fault is mended

The fault lay in the flow, not in the check. The row ``cpr:lvs:wells`` is
taken out of ``signoff/pending``.

==================================  ====================  ====================
figure                              RVT tap in the tile   LVT tap in the tile
==================================  ====================  ====================
taps in the tile                    758 RVT               758 LVT
taps in the top's own rows          7,048 LVT             7,048 LVT
n-wells without a tap, sign-off     2,432                 0
n-wells without a tap, own probe    0                     0
top lvs, sign-off                   6 of 7                7 of 7
tile lvs, sign-off                  7 of 7                7 of 7
tile placement and drc, sign-off    not run               4 of 4, 3 of 3
tile stage figures (WNS, hold)      +3.5 ps, +16.2 ps     +3.5 ps, +16.2 ps
==================================  ====================  ====================

Not checked
-----------

The top was not run through its flow again with the new tile, and a whole
sign-off run of either level was not made. The top's drc was not run on the
new merged layout. We did not find out whether the check would also count a
tile tap master that the top does not place itself.
