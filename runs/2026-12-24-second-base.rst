Second base: spare cells and release 2.0
========================================

Release 2.0 takes release 1.2's status counts into the source (commit 4507263)
and adds spare cells at both levels (specification, section Spare cells). The
tile's RTL is unchanged, so its layout without spares rebuilt as release 1.1's
(final DEF md5 a64bb2e357de). The top's without spares came out at -0.2 ps of
setup after the base flow's repair stage in the flow's own timing, with 2,939
tracks of global-route overflow, all in the row channel and the west channel.
Eight layouts with spares followed. Builds repeat exactly at eight threads, as
a rerun of the chosen one in a clean clone showed (top final DEF md5
79f4dfe818ac, tile 646b2d5d262e).

Trials
------

Figures are the flow's own: global-route overflow and setup and hold after the
top's repair stage, which reads the extracted wires.

=====  ================================================  =========  ===============  =============================================
trial  change                                            overflow   setup, hold ps   outcome
=====  ================================================  =========  ===============  =============================================
base   no spares                                         2,939      -0.2, 7.4        reference
1      groups at the middle of 25 um and 50 um cells,    4,402      -68.0, 10.1      the root gate's enable register missed by
       the checker's 16 in the row channel                                           68 ps (last wire 51.8 fF); pilot store
                                                                                     address -48 ps; spare flops the latest sinks
2      the checker's groups in the band, flop pitch 57   not kept   none             detailed routing at 7,234 violations after
                                                                                     three iterations, stopped
3      each group at the least filled site of its cell   3,244      +12.4, 7.0       routed clean; the check failed on two
                                                                                     west-channel groups spread over 38 um
4      3, with groups stacked in narrow row pieces       failed     none             GRT-0116, 1,970 edges short at (278, 98):
                                                                                     groups stacked between the row channel's
                                                                                     pin blockages
5      4, narrow pieces taken last                       4,041      -1.4, 10.3       sign-off +0.97 ps setup, on the reset pin's
                                                                                     path through six buffers round a group at
                                                                                     the pins
6      5, port pins counted as filled, wider slices      4,453      none             extraction found 14 nets touching others
                                                                                     after routing (RCX-0577)
7      6, five extra groups at the checker               4,069      -119.0, 2.0      the root gate's enable path again, a column
                                                                                     sum -83 ps
A      3, with the check's bound per group               3,244      +12.4, 7.0       chosen; sign-off below
B      6 without stacking                                not kept   +5.6 before      the repair stage stopped in its reset-port
                                                                    repair           buffer (``wrong # args``)
=====  ================================================  =========  ===============  =============================================

Trials 1 and 7 failed the same way. The root gate's enable register stands at
the end of the trunk in the row channel, 150 um from the sequencer, and its
last wire was left unbuffered at 51.8 and 70.4 fF, because the row channel's
cells beside the root gate were pushed aside and the wire detoured. Spare
groups placed by distance alone land in the densest part of the top, the row
channel beside the pilot checker. Choosing the least filled site (trial 3)
brought the overflow down from 4,402 to 3,244 tracks. The later changes each
made a new layout that was worse for reasons that had little to do with the
change itself, so trial 3's rule was kept and its one fault (a group in the
3 um west channel spread by legalization) was answered in the check, which now
holds each group's middle, and each spare against its group's middle, within
the distance bound of its kind. Variant B's stop is a fault of the base flow's
repair stage, whose reset-port buffer had never run before: it is listed below.

Variant A's top has 62 logic and 24 flop groups (826 cells, 1.68% of 49,188),
the tile 20 and 9 (274 cells, 1.67% of 16,370). ``make spares`` found every
planned spare, every input tied, no output loaded, the largest distance 22.1
um (logic) and 55.0 um (flops) at the top against 35.7 and 83.0 um, and 13.0
and 16.4 um in the tile against 18.2 and 27.3 um. Within 40 um of the pilot
checker's cells stand 264 logic spares and 60 spare flops.

Gate held open
--------------

The first tile had its spare gates' enables tied low. Sign-off's equivalence
check left 20 of its 28 spare flops undecided (``error registers: 20 of 1941
registers' next states are undecided: spare_flop_19_flop_0 ...``). With the
enables tied high in a copy of the same layout, ``equiv`` passed (5 of 5). The
review of the plan had also found that a shut gate gives its flops no clock
arrival, which the top's clock balance would pad with 40 delay cells a gate
(row P1), so the enable is tied high.

Power figure of release 1.2
---------------------------

Sign-off read 125.6 mW on the working build of release 1.2 and 201.5 mW on
the clean build. Every figure of the power check was equal but
``macro_power_mw`` (107.7 against 183.6 mW). Power-only reruns in copies of both
builds found the cause. Sign-off counts each tile instance with the power of the
tile's own sign-off run, which it finds by the digest of the tile's GDS. The
tile's Liberty has no power groups, so a tile without that run counts 0 mW. The
working build's tile GDS had been written again, equal to the clean one but for
the time stamps of its records, and no whole tile run named it, so its 16 tiles
counted 0 mW (its ``levels`` check had failed with ``no run of its own has
judged this GDS``). A rerun of the clean build with only the working build's
tile GDS copied in read 125.6 mW. The clean figure, which ``make signoff``
gives because it runs the tile's sign-off first, is right. The top's
configuration now names the tile's report, so that a missing run fails the
power check. Release 2.0's top counts each tile at 4.826 mW (203.2 mW in all).

Sign-off
--------

``make signoff NUM_CORES=8`` ran on a clean clone of 8dd0bce with an empty
HOME and took 40.8 minutes (excerpts ``make-signoff-2.0``):

==========  ==================================================  ========================
level       ``make signoff``                                    release 1.2
==========  ==================================================  ========================
cpr_tile    26 passed, ``record`` failed (cell area 2,316.5     PASS, setup +14.86 ps,
            against 2,269.1 um2, power 4.826 against 4.724      hold +18.36 ps
            mW); setup +13.51 ps, hold +16.73 ps
cpr         27 passed, ``levels`` failed (the tile's run),      OPEN, setup +22.65 ps,
            ``record`` failed (cell area, wire length),         hold +3.94 ps
            ``goals`` open; setup +7.66 ps, hold +1.59 ps
==========  ==================================================  ========================

Both records were then renewed by whole ``--record`` runs on the same build,
the tile's first, so that the top's ``levels`` check finds a passing run of
the tile (excerpts ``record-2.0``)::

    SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF OPEN cpr (not signed off): 28 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, faults, record


Our own scripts passed but two. ``checks`` failed in ``figures-fault``: the
fault that turns every cell SLVT stopped on a spare that is kept from changes
(``ODB-0368``). The fault script now passes such cells by, and ``make
figures-fault`` then showed all three figures failing as they must.
``checks-top`` failed on ``utilization-top``, 39.3% against 62%, which is
listed. The rest passed:

==========================  ==================  ==================
figure                      release 2.0         release 1.2
==========================  ==================  ==================
flat setup, func SS         +7.3 ps             +13.1 ps
flat hold, FF               +0.5 ps             +3.9 ps
insertion delay, SS         637.6 ps            625.6 ps
skew, SS                    95.7 ps             67.2 ps
idle, half load (SS)        4.47%, 54.49%       4.27%, 54.20%
gated flops, top            99.0%               98.9%
loop latency                18 cycles           18 cycles
scan shift                  25 chains, 2 tile   25 chains
reset, final netlists       pass                ECO'd top
equivalence, final          both levels         ECO'd top
==========================  ==================  ==================

Mutant survivors
----------------

Sign-off's mutant draw runs the top bench, which is locked, so its survivors
are answered by unit benches of ours, each seen to catch a copy of the RTL
that reproduces the survivor exactly (``make unit-tests``, every bench passing
on the RTL):

=========================================================  ========================  ===========================
survivor                                                   draw                      caught by
=========================================================  ========================  ===========================
``cpr_reset_sync`` first stage never reset                 top, 1.2 and 2.0          ``tests/reset_sync``
``u_link.active_loaded`` inverted                          top, 1.2 and 2.0          ``tests/settings``
rotator load stuck at 1, column 4 row 0 lane 1 symbol      top, 1.2 and 2.0          ``tests/settings``,
                                                                                     ``tests/tile_hold``
rotator load stuck at 1, lanes 0 to 2 sine and cosine,     tile, 2.0                 ``tests/tile_hold``
lane 1 symbol
slicer ``norm[9]`` stuck at 0, lane 0                      tile, 2.0                 ``tests/tile_shell``
the tile's ``clear`` stuck at 0                            tile, 2.0                 ``tests/tile_clear``
=========================================================  ========================  ===========================

Sign-off still lists them, because its count comes from the top bench alone.

CI (``.ci/run``) on a clean clone of efdeccf passed 25 steps in 22.6 minutes.

What the spares cost
--------------------

Sign-off's slack on the layout without spares (``--only slack`` on the copy of
that build) separates the cost of the spares from that of the rebuilt top:

===================  ==================  ==================  ==================
figure               release 1.2         2.0 without spares  release 2.0
===================  ==================  ==================  ==================
tile setup, hold     +14.86, +18.36 ps   +14.86, +18.36 ps   +13.51, +16.73 ps
top setup, hold      +22.65, +3.94 ps    +8.22, +7.67 ps     +7.66, +1.59 ps
===================  ==================  ==================  ==================

Without spares the top's worst setup path is a tile's error sum into its
column sum (+8.2 ps), as it is with them (+7.7 ps). Release 1.1's top, the
same layout flow without the counts, had +10.34 ps, and release 1.2's +22.65 ps
was measured after its ECO stage on that layout. The counts in the source,
placed and repaired with the rest, cost the top about 2 ps of setup against
release 1.1, and the spares about 0.5 ps more. The paths behind those 2 ps were
not compared.
Hold at FF is on the settings receiver's active copy into the loop filter's
integrator in both, +7.7 ps without spares and +1.6 ps with them. The control
block, where that path runs, now holds four spare groups, and its hold buffers
were placed again. In the tile the spares cost 1.35 ps of setup and 1.6 ps of
hold.

The latest clock sink is now a spare flop beside the checker (637.6 ps
against 625.6 ps in release 1.2), and the earliest a tile's spare flop, whose
short branch the tile's tree builder left early (541.9 ps), so the skew grew
from 67.2 to 95.7 ps, within its 120 ps. The clock balance put 827 delay cells
on the top's branches against 649 without spares.

Open
----

- Hold at FF is +1.6 ps at the top and +0.5 ps in flat timing, and setup
  +7.7 ps: margins are thinner than release 1.2's.
- The base flow's repair stage stops with ``wrong # args`` where it must put a
  buffer on the core reset's port (variant B). That branch has never run on a
  released layout.
- The extraction fault of trial 6 (14 nets touching, after a clean detailed
  route) was not traced.
- Spares are not yet used by the ECO stage: mapping a cone onto them is not
  scripted (doc/eco.rst).
