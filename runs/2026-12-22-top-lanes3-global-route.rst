Top: global routing at LANES = 3
=================================

The placed top with its planned tree failed global routing with 48,725 tracks
of overflow. We found the cause on the congestion map, changed the floorplan
hooks and the flow settings, and ran ``make place-top cts-top grt-top`` on 6
threads after each change. Timing is at the slow corner with placement
parasitics, read after the tree as ``make cts-top`` reports it.

Cause
-----

Nearly all of the overflow sat in the seven channels between the tiles of the
upper row and in the west channel beside it (27,577 and 4,397 tracks), with
spill onto the gcells along the tiles' edges. The rest of the die was clear.
The nets in the channel between columns 0 and 1, traced through their buffers,
were the lower row's rotated symbols on their way to the buffer SRAMs, its
decisions on their way to ``pilot_dec``, and the settings copies on their way
down. Each ran as a chain of ``rebuffer`` cells up the channel. These paths
had 250 to 360 ps of slack::

    column[3].row[0].u_tile/out_rot_data[5] (cpr_tile)     771.9
    rebuffer8743/Y (BUFx3_ASAP7_75t_R)                     818.0
    ... three more buffers ...
    u_span.u_buffer_3_0.u_macro/wdata_in[5]                981.4
    slack (MET)                                            252.6

The timing-driven placement buffered them halfway through (11,880 buffers,
+24% area), and the only sites near a point over a tile are in the channels,
so every buffer pulled its net out of M7 into the channel.

The tile's signal pins are all on M5 at its north and south edges, and its
obstruction covers M1 to M6, so a net reaches a pin only from the channel
above or below it and can cross a tile only on M7. We counted the crossings
for each column against the tracks:

=====================================  ======  ======================================
nets that must cross                   count   tracks
=====================================  ======  ======================================
over a lower tile (upper row's input)  100     500 to 520 on M7, 375 to 390 at 0.25
over an upper tile (lower row's        233     the same
outputs, settings and clear)
along a column channel, if buffered    507     about 186 on M3, M5 and M7, 140 at 0.25
there
=====================================  ======  ======================================

M7 over each tile holds the buses with room to spare, while even a channel of
the 10 um limit would hold only about 480 vertical tracks at the same
adjustment, before any cell pins. We therefore kept the column channels at
3.024 um and moved the buses onto M7 instead. The tiles' pins needed no change.

Fixes
-----

* The signal wire estimate is now that of M4 and M6 across and M5 and M7
  upright (``flow/cpr/parasitics.tcl``, ``LAYER_PARASITICS_FILE``). The
  platform's value is that of M2 and M3, at twice M7's resistance.
* The rows between the tiles are removed with their taps and end caps after
  the tap step, and a hard blockage covers each column channel and the west
  channel beside the upper row (``flow/cpr/channels.tcl``). The west channel
  beside the lower row keeps the sequencer's fence.
* Soft blockages cover the 16 face gaps of the buffer pairs and a 5 um strip
  along the pilot store's pins, so that the placer's logic stays out and repair
  buffers can still stand there.
* The row channel is widened from 3.51 to 5.67 um (``CPR_ROW_CHANNEL`` 5.0,
  rounded to the 2.16 um row pitch grid). It holds about 700 of the input word
  registers (``column[c].word``) with their hold buffers, and the pins of both
  rows' facing edges. The outline grows to 324.432 x 250.560 um.
* A ``PRE_GLOBAL_ROUTE_TCL`` hook keeps the platform's 0.25 on M2 to M6 and
  sets 0.10 on M7, which over the tiles has no pins and few vias.
* The repair after global routing is skipped (``SKIP_INCREMENTAL_REPAIR``). It
  buffered every long wire over the tiles against its neighbours' coupling,
  ran 148 s, took the movable area from about 6,000 to 15,942 um2 and then
  failed legalization (``DPL-0036``, 90,761 sites short).
* Without the channel taps the instance count fell, and hold repair stopped at
  its cap of a fifth of the instances (``RSZ-0508`` at 9,898 buffers, hold
  -45.8 ps). ``flow/cpr/post_cts.tcl`` now runs a second repair with a cap of
  40%.

Results
-------

=================================  ========  ========  ========  =======  ======  ========
run                                overflow  WNS ps    TNS ps    hold ps  cells   area um2
=================================  ========  ========  ========  =======  ======  ========
planned tree, before               48,725    -12.2     -24.5     +12.1    58,542  7,313.8
upper-layer wire estimate          24,920    -3.2      -3.2      +3.5     57,554  7,299.7
placement buffers dropped          33,370    -33.8     -303.4    +8.2     58,128  7,363.3
channels blocked                   1,659     -3.0      -3.0      -45.8    52,363  6,904.1
row channel 5.67 um, pin gaps,     202       -81.8     -952.4    +6.0     54,465  7,099.9
M7 at 0.10, second hold pass
second pass repairs setup too      213       -82.0     -152.2    +7.5     54,691  7,129.6
the same, row channel 3.51 um      2,529     -39.1     -250.0    +3.1     61,901  7,700.0
=================================  ========  ========  ========  =======  ======  ========

The third row (``GPL_KEEP_OVERFLOW = 0``) let the repairs after placement
buffer the same buses into the same channels, and was dropped. The last row
puts the row channel back at 3.51 um with every other fix kept: 2,347 of its
2,529 tracks of overflow are then horizontal in the row channel, so the wider
channel stays. The kept layout is the sixth row. From the
fourth row on, the router counts the overflow against the adjusted capacity
only, and reports that every such gcell edge still has free tracks::

    [INFO GRT-9010] 198 gcell edges exceed the adjusted capacity by 213 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (149.3, 200.6) (151.6, 202.9) um: 111% of what detailed routing can fill

The remaining hot spots are the east and west edges of the control fence in
the band above the tiles (x 122 and 202 um, y 170 to 200 um), where the
settings and decision buses cross the fence edge, and the corner where buffer
pair 7 stands above the pilot store.

The worst paths after the tree are ``in_valid`` into the input gates of
columns 0 and 3 (-82.0 and -20.7 ps), the gate problem of the clock tree
record, now deeper. The same -81.8 ps appears without the second repair, so it
came with the wider row channel and the pin gap blockages, not with the repair.
With the narrow row channel the worst paths are the settings copies into
column 3's lower tile (``in_clip_max``, -39.1 ps) instead.
The latest register clock now arrives at 671 ps, over the 650 ps limit.

Not checked
-----------

The floorplan check passed on the kept layout and failed on the fixture's
faults. Detailed routing (``make route-top`` is added but was not run), the
fast corner and the shift mode after the tree, and the sign-off run were not
checked. The clock tree's latest arrival (671 ps) and the ``in_valid`` gate
paths are left to the tree and the RTL.

Decision
--------

The kept layout places at -42.75 ps (the goal for placement is -37 ps) and
misses the insertion-delay limit after the tree, against +11.5 ps placed for
the earlier floorplan. We therefore did not take these hook and setting
changes into the landed flow: they wait for the ``in_valid`` gate paths to be
fixed in the RTL (the register-S gates are clocked one tree depth early, so the
300 ps input budget, counted from the registers' mean arrival, is too short for
them), and are then tried again together with the tree.
