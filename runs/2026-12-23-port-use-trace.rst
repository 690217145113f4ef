Top's use of the stream, broadcast and clear ports after re-budgeting
=====================================================================

The top drives five port groups of every tile from registers of its own: the
input words (``column[c].input_row[r].row_word``) and their valid
(``column[c].word_valid``) on the south edge, and the broadcast
(``column[c].cosine``, ``column[c].sine``) and the clear
(``column[c].column_clear``) on the north edge. Flat timing at SS counts the
top's use of a port from the tile's mean late register clock to the arrival at
the tile pin. Between release 1.0 (ababbfb) and the re-budgeted layout
(7f1269f, same layout as fd6f233) all five groups read higher, by 16 to 73 ps.

Cause
-----

Most of the rise is in the clock, not in the data paths. The launching top
registers now come 20 to 47 ps after the tile's registers, where on the
release layout they came within 11 ps either side of them. Over each tile's
worst pin the clock term moved by 24 ps on average in every group, and by 32 to
39 ps at the worst pins. The data paths of the stream and the broadcast are
unchanged on average, and the broadcast registers stand where they stood.

Two things moved the tile clock earlier against the top:

* The re-synthesized tile has a shorter tree of its own. Its latest register
  is clocked 187 ps after the tile's clock pin (213 ps on the release tile),
  and its mean register 182 ps after it (201 ps). The release tile's tree
  starts with an INVx6 and an INVx1, the new one with a single BUFx16f. The
  top's clock balance still counts the tile as 216 ps deep
  (``CPR_TILE_INTERNAL_LATENCY``), so it sees the tiles about 29 ps later than
  they are clocked.
* The balance put one delay cell (BUFx2, about 37 ps) ahead of the tile clock
  buffer in columns 1 to 5 only. On the release layout every column had one.
  Columns 0, 6 and 7 are now clocked at 355 to 361 ps at the tile pin, against
  388 to 396 ps in the other columns and 394 to 411 ps on the release layout.
  The worst pins of all five groups are now in columns 0 and 7.

The top's own registers were balanced about 20 ps earlier than before (the
balance's latest branch fell from 581.3 to 572.9 ps), which is less than the
tiles moved. The tiles' mean register clock fell by 44.4 ps, 25.2 ps of it at
the tile pin and 19.2 ps in the tile's own tree.

The data paths add to the clock term in two places:

* The lower tile's clear is now driven through a BUFx2 behind the register's
  inverter in six columns, against two on the release layout, which adds
  about 50 ps. The mean clear path grew by 28 ps.
* In column 0 the column clear register stands 17 um further east (x = 33.5
  um, against 16.1 um). Its net to the upper tile now runs up the west edge
  channel, as the broadcast's did in both builds, with one buffer more. That
  tile's clear path grew by 105 ps, and its worst sine path by 20 ps, while its
  cosine path is unchanged (+2 ps).

The setup repair after the tree did not cause this. Every path traced has
at least 105 ps of flat setup slack, far beyond its 15 ps margin, so the
buffers on these paths are not there for timing. The tile's side of the clear
and the broadcast is 20 to 33 ps shorter than before, which leaves the top
even more slack.

The same clock shift accounts for the groups that fell. The settings paths
shrank by 33 to 52 ps on average when their registers were moved next to
the pins, which more than pays for the 22 ps of clock. The outputs fell because their use
counts from the tile's early clock, which is now earlier.

Worst pin of each group
-----------------------

Clock times are the launch register's clock arrival and the tile's mean late
register clock, in ps. Cells include clock to output. The wire after the last
top driver is counted in the tile's part, as ``make flat-budgets`` counts it,
because the hierarchical pin takes the driver's arrival. Distance is Manhattan
from the launching register to the tile pin.

=========  =======  ================================  ======  ======  =====  =====  =====  ========  =====
group      build    worst pin                         launch  tile    clock  cells  wires  distance  use
=========  =======  ================================  ======  ======  =====  =====  =====  ========  =====
in_data    ababbfb  column[3].row[1] in_data[41]      615.8   607.2   +8.7   153.6  0.4    5 um      162.7
in_data    7f1269f  column[7].row[0] in_data[95]      583.2   536.0   +47.2  148.2  1.1    4 um      196.5
in_valid   ababbfb  column[4].row[0]                  602.1   592.7   +9.4   211.8  15.8   85 um     237.0
in_valid   7f1269f  column[0].row[0]                  579.0   537.4   +41.6  202.2  9.5    96 um     253.2
in_clear   ababbfb  column[3].row[1]                  603.4   607.2   -3.8   252.7  19.1   92 um     268.0
in_clear   7f1269f  column[0].row[1]                  577.5   544.4   +33.1  287.5  20.6   108 um    341.3
in_cos     ababbfb  column[5].row[1] in_cos[8]        604.5   603.1   +1.3   300.3  40.9   90 um     342.5
in_cos     7f1269f  column[0].row[1] in_cos[7]        578.4   544.4   +34.0  322.2  36.8   111 um    393.0
in_sin     ababbfb  column[4].row[1] in_sin[0]        602.2   604.1   -1.9   300.0  50.7   93 um     348.8
in_sin     7f1269f  column[0].row[1] in_sin[7]        578.2   544.4   +33.8  354.0  15.9   107 um    403.8
=========  =======  ================================  ======  ======  =====  =====  =====  ========  =====

The fan-out along these paths is 1 to 3. The broadcast and clear to an upper
tile have three or four buffers in both builds. In every column their registers
stand in the row channel (y = 89 to 92 um) in both builds, and the input
registers stand at y = 2 um and y = 92 um. The broadcast registers' mean x
moved by 5 um or less in every column and the input registers' did not move.
The clear and valid registers moved by 7 to 17 um.

Mean over the 16 tiles
----------------------

Each tile's worst pin of the group, in ps. Data is cells plus wires.

============  ===============  ===============  ===============
group         use              clock            data
============  ===============  ===============  ===============
in_data       136.7 -> 159.0   -11.3 -> +14.9   148.0 -> 144.1
in_valid      173.7 -> 191.9   -5.1 -> +18.8    178.5 -> 172.7
in_clear      171.3 -> 222.9   -5.2 -> +18.1    176.3 -> 204.5
in_cos        258.8 -> 282.3   -4.7 -> +19.8    262.7 -> 260.9
in_sin        266.9 -> 293.7   -4.7 -> +19.7    270.6 -> 273.4
in_inv_scale  158.7 -> 146.7   -3.3 -> +18.4    161.9 -> 128.4
============  ===============  ===============  ===============

Clock at SS
-----------

==========================================  ===================  ===================
figure                                      ababbfb              7f1269f
==========================================  ===================  ===================
tile clock pin, mean (range)                404.6 (394.0-411.3)  379.4 (355.2-396.1)
tile pin to mean register                   201.0                181.8
tile pin to latest register                 213.1                187.4
tile registers, mean late                   605.6                561.2
cosine / sine registers                     600.7 / 600.0        580.8 / 580.2
column clear / word valid                   600.4 / 600.5        579.3 / 579.9
input registers, lower / upper row          593.3 / 595.2        579.2 / 573.1
delay cells ahead of the tile clock buffer  columns 0 to 7       columns 1 to 5
balance, latest branch at the tree stage    581.3                572.9
==========================================  ===================  ===================

Capture clock of ``column[0].row[1]`` on the release layout and on 7f1269f::

    1021.26 ^ clock_tree_3_0/Y (BUFx12f_ASAP7_75t_L)
    1058.02 ^ clock_pad17550/Y (BUFx2_ASAP7_75t_R)
    1082.68 ^ clock_tiles_0/Y (BUFx12f_ASAP7_75t_L)
    1118.98 v column[0].row[1].u_tile/clkbuf_0_clk/Y (INVx6_ASAP7_75t_R)
    1150.16 ^ column[0].row[1].u_tile/clkbuf_leaf_1_clk/Y (INVx1_ASAP7_75t_R)

    1005.75 ^ clock_tree_3_0/Y (BUFx12f_ASAP7_75t_L)
    1036.82 ^ clock_tiles_0/Y (BUFx12f_ASAP7_75t_L)
    1092.97 ^ column[0].row[1].u_tile/clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_R)

The launch side of the same pin's worst ``in_sin`` path on 7f1269f, with eight
delay cells on the register's leaf and three buffers up the west edge::

    578.18 ^ column[0].sine[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    679.41 v column[0].sine[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    755.86 ^ rebuffer10097/Y (BUFx3_ASAP7_75t_R)
    818.49 ^ rebuffer10096/Y (BUFx8_ASAP7_75t_R)
    884.43 ^ rebuffer12939/Y (BUFx2_ASAP7_75t_R)
    948.16 ^ rebuffer17714/Y (BUFx2_ASAP7_75t_R)
                             139.24   slack (MET)

Since
-----

The abutted layout (``top-abutted``) hardened the tile again with its clock
pin on the north edge. Its own run reads 217 ps from the pin to its latest
register, which the balance's 216 ps fits, so ``CPR_TILE_INTERNAL_LATENCY``
stays. On that layout flat timing reads ``in_sin`` at 378.5 ps, ``in_cos`` at
363.2 ps and ``in_clear`` at 298.5 ps against 407.4 ps, and ``in_data`` at
198.9 ps against 296.3 ps (``make flat-budgets`` in release 1.1).

Runs
----

We rebuilt release 1.0 from ababbfb with both levels on 4 threads
(``TILE_THREADS=4``, since the tile's flow does not take ``NUM_CORES``). We
extracted its top with ``make flat-top`` and timed it with the flat budget
script of fd6f233. The budget figures of the record were reproduced exactly
(162.7, 237.0, 268.0, 342.5 and 348.7 ps), and so were those of the main
build. The paths were reported by the same timing session, which reads both
routed levels with their SPEF at SS in functional mode. Placement and clock
nets were read from each build's final database.

Not checked
-----------

* We did not repeat the balance's own measurements at the tree stage. That
  columns 0, 6 and 7 fell inside its 8 ps tolerance because of the 216 ps
  tile depth is an inference from the flat figures.
* No layout was run with ``CPR_TILE_INTERNAL_LATENCY`` set to the new tile's
  depth (about 187 ps), so the gain from that fix is not measured.
* The fast corner, the shift mode and the output groups were not traced path
  by path.
* We did not find out why the clear picked up its extra BUFx2, or why column
  0's clear register moved east.
