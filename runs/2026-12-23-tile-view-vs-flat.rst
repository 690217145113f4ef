Tile: timing view against flat timing
=====================================

Sign-off of the top missed setup by 4.05 ps at SS through the tile's Liberty
view, from ``column[5].row[0].u_tile/out_err[1]`` into
``u_reduce.column[5].sum_q[16]``, while flat timing (``scripts/flat``) read
this path family at +3.3 ps. On both levels built from commit 854f980 we timed
the one path both ways at SS (setup) and FF (hold), with OpenSTA, and with the
router's timer for the flat run on the flow's wires. Sign-off's own
``--only slack`` run gave the same -4.051 ps on this build, and OpenSTA gave
-4.05 ps from the view and sign-off's SPEF of the top.

Cause
-----

The view and the flat netlist agree when they are given the same wires. The
7.6 ps comes from the parasitics, at both levels:

* Flat timing reads the flow's SPEF of the top. Sign-off extracts the top with
  OpenROAD from the same rules file. On sign-off's wires the top's part of the
  path is 7.2 ps slower. Most of that is the launch clock to the tile's pin
  (+4.6 ps) and the column sum's logic (+2.4 ps).
* The view was characterized on the router's own extraction of the tile. That
  extraction gives the tile's nets about 12% more capacitance than OpenROAD's
  extraction with the same rules (9.84 against 8.80 pF over all nets, 13% at
  the median net).
  From the tile's clock pin to ``out_err[1]`` it adds 4.2 ps.
* At equal wires the view reads 0.2 to 0.4 ps slower than flat timing.

The derate, the common-path credit and the load and slew of the arc were ruled
out. The view's late arc is not derated inside. The top applies its 5% once
(the table gives 346.6 ps at 38 ps of clock slew and 1.96 fF, and the report
363.9 ps). The tile's clock tree is not shared with the capturing register, so
flat timing gives it no credit either, and the credit is 42.49 ps both ways.
The top's slew and load fall inside the table. The views were already written
one corner a session, from the SDC without its driving cells.

Setup at SS, in ps. In flat timing the launch latency is read at the tile's
first clock inverter, and the tile's clock tree (flat only) is part of the next
line:

==============================  =========  ========  ==========  =========  ========
item                            flat,      view,     flat, top   flat,      new view,
                                flow SPEF  sign-off  sign-off,   sign-off   sign-off
                                           SPEF      tile flow   SPEF both  SPEF
==============================  =========  ========  ==========  =========  ========
launch latency at the tile pin  397.03     401.17    401.67      401.71     401.21
clock pin to ``out_err[1]``     361.52     363.86    362.62      358.40     359.60
of which tile clock tree        208.39     n/a       209.78      207.19     n/a
output net                      0.42       0.24      0.43        0.43       0.23
top logic to ``sum_q[16]/D``    502.63     504.90    505.06      504.98     504.86
capture latency                 535.95     537.33    537.33      537.33     537.33
common-path credit              42.13      42.49     42.49       42.49      42.49
setup time                      31.64      32.40     32.40       32.40      32.40
slack                           +3.55      -4.05     -3.66       +0.60      +0.21
==============================  =========  ========  ==========  =========  ========

The view on the flow's SPEF of the top read +3.36 ps, against flat +3.55 ps.

Hold at FF on the same path reads 196.26 ps through the old view and 194.61 ps
flat on sign-off's wires. The old view was therefore 1.7 ps optimistic for
hold on the tile's outputs. The worst hold out of a tile, from
``column[7].row[1]`` into the span buffer SRAMs, was 18.73 ps through the old
view and 16.13 ps through the new one.

Fix
---

The views are now written on OpenROAD's extraction of the final DEF
(``flow/cpr_tile/extract.tcl``, which the views read as SPEF). The extraction
sets the platform's via resistances on the cut layers, as the estimates have
them. The views come from the final stage, whose DEF sign-off reads too. On the
tile of this run the new SPEF has exactly the total resistance and capacitance
of sign-off's SPEF (3.998 MOhm, 8.8007 pF). The extraction step stopped with an
error when given a ``setRC.tcl`` without via lines.

We rebuilt the tile (``make place-tile final-tile views-tile``) and ran
sign-off's slack group on the top, whose layout was not rebuilt:

::

    FAIL  slack        42 of 43 items passed, 314 s
            fail pending/setup/func/SS: nothing fails under the pending row cpr:slack:setup/func/SS: remove the row
    figures: period_ns=0.7407 setup_slack_ns=0.000214 hold_slack_ns=0.013773

==============================  =============  =============
figure                          old view       new view
==============================  =============  =============
setup, this path, sign-off      -4.051 ps      +0.214 ps
setup, this path, flat          +0.60 ps       +0.60 ps
hold at FF, this path, view     196.26 ps      194.58 ps
hold at FF, this path, flat     194.61 ps      194.61 ps
worst hold out of a tile, FF    18.73 ps       16.13 ps
worst hold, sign-off, FF        +13.77 ps      +13.77 ps
tile stage figures (WNS, hold)  +3.5, +16.2    +3.5, +16.2
==============================  =============  =============

Flat timing here is on sign-off's wires at both levels, and the worst hold out
of a tile is through the view, into the span buffers. The row
``cpr:slack:setup/func/SS`` is taken out of ``signoff/pending``.

Not checked
-----------

* The top was not run through its flow again. Its synthesis and floorplan
  stamps include the tile's views, so ``make final-top`` will rebuild it, and
  the margin of 0.2 ps must then be met again.
* ``scripts/flat`` still reads the flow's SPEF of both levels, so it stays
  about 3 ps optimistic on this path. It should read OpenROAD's extraction of
  both final DEFs, the tile's from ``build/cpr_tile/views/cpr_tile.spef``.
* OpenSTA's flat timing drops the coupling capacitance of a tile's port net
  where the two SPEF files meet. On ``out_rot_data[94]`` of ``column[7].row[1]``
  the net reads 8.18 fF flat and 10.81 fF through the view. That flat run reads
  13.77 ps of hold into ``wdata_in[30]``, and the view 19.07 ps. We did not
  check which one is right, nor the router's timer on that net.
* TT views and shift mode were not compared.
