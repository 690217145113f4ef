Tile: whole sign-off run
========================

We ran the sign-off command whole on the three-lane tile, from a clean
checkout of 2026-12-22 (commit a75f769) with its own build folder:
``make final-tile views-tile`` on 5 threads, then
``signoff run signoff/cpr_tile.toml -j 5 --record``. It ended with
``SIGNOFF PASS cpr_tile: 26 passed``.

First run
---------

The first whole run, on the routed tile of the tile-three-lanes run, failed
three checks on one cause::

    FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    FAIL  equiv        1 of 1921 registers' next states differ from the synthesised netlist:
                       g_lane[1].u_rotator.saved_carry[2][18]
    FAIL  rtl          (the same register against the RTL)

The RTL ties the scan outputs low, and synthesis shares that tie net with a
register input that is constant. Scan stitching took the port off the net but
left the net its name, ``scan_out[0]``, so the netlist that sign-off writes
from the layout joined the net to the port again: two drivers, and the chain's
last flop driving the register. The stitching scripts of both levels now
rename such a net. The fourth failure, ``record``, only asked for a first
``--record`` run.

Second run
----------

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
          note: 15862 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
                 levels, goals, faults, record

=========================  ===========  ===========
figure                     first run    second run
=========================  ===========  ===========
verdict                    FAIL (4)     PASS
setup slack, SS            +6.0 ps      +6.0 ps
hold slack, FF             +16.4 ps     +16.4 ps
clock latency              182 ps       182 ps
clock skew                 21 ps        21 ps
clock slew at typical      27 ps        27 ps
static IR drop             not reached  0.14% (limit 0.8%)
power, full workload       4.73 mW      4.73 mW
synthesized cells          13,720       13,720
=========================  ===========  ===========

Notes from the run: the drop is fed over the tile's 19 M6 pin shapes of
each net; ASAP7 has no LVS deck, so LVS traced metal and vias to the cells'
pins; 140 of 5,951 compare points of the RTL check rest on 20,000 random
cycles rather than a proof (detector products); three mutants survived, below
the bars. The figures are in ``runs/signoff.csv``.
