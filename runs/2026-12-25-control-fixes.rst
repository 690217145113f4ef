Control fixes of release 3.1
============================

A test of release 3.0 found two faults in the top's control (design review,
rows H1 and H2). A core reset alone with the subcarrier enabled restarted the
loop with ``init_freq`` = 0, and a pilot table written after the enable was
never searched. Commit ada3e5f mends both in ``cpr_seq`` and ``cpr_checker``.
The tile's RTL did not change, and its layout came out byte for byte as
release 3.0's (DEF md5 d30ce1bbb704), so only the top was laid out again, with
release 3.0's outline and scripts. The top used 8 threads and the tile 6, as
the flows pin them.

Trials
------

Figures are sign-off's ``--only slack`` at 714.3 ps, and flat timing
(``make flat-timing GRADE=1400``) where marked.

=====  ===========================================  ===================  ======================  ==============================
trial  change                                       top setup, hold ps   flat setup, hold ps     outcome
=====  ===========================================  ===================  ======================  ==============================
1      the new RTL, release 3.0's scripts           +7.99, -1.26         +1.4, -1.2              one hold miss at FF; route
                                                                                                 clean, global route 2,085
                                                                                                 over (3.0: 1,264)
2      the repair stage times on wires that         +7.79, +9.82         +0.2, +9.9              passes; top DEF d72f8c6b3740
       OpenROAD extracts from a DEF
=====  ===========================================  ===================  ======================  ==============================

Trial 1 missed hold at FF on one endpoint::

  fail hold/func/FF: -0.001257 ns (at least 0), u_link.active[60]$_DFF_P_/QN to
  u_loop.integral_sum_q[19]$_DFF_P_/D; 1 of 21113 endpoints miss

The repair stage had closed hold to its 10 ps margin and read this path at
+11.55 ps. The launch flop sits on the always-on branch, the capture flop on
the root gate's tree, and the two clock paths split after the trunk. Stage by
stage the capture path agreed within 2 ps except for one buffer,
``clock_tap_north_4`` (BUFx8), which the stage read at 44.8 ps and sign-off
and flat timing both at 55.4 ps. The net that drives it carries the same
capacitance and resistance in both extractions (33.7 against 33.9 fF, 2,990
against 3,006 ohm), but not the same network: the stage's own extraction
splits it into 67 resistors of at most 50 ohm, OpenROAD's into 21 with one of
1,317 ohm in front of the tap. Via resistance was not the cause: with it set
as ``flow/scripts/extract.tcl`` sets it, the stage still read +11.55 ps.
Sign-off and flat timing both extract with OpenROAD.

The repair stage (``flow/cpr/eco.tcl``) now writes a DEF, has OpenROAD extract
it with ``flow/scripts/extract.tcl`` and reads that SPEF at both corners, before
its repair and again after its route. It then read the routed top at setup
+3.4 ps and hold -7.8 ps before repair, and +8.9 and +10.2 ps after, where
trial 1's stage had read -1.7 and -0.9 before and +15.6 and +10.0 after. The
miss of trial 1 passes at +9.82 ps in trial 2.

Flat setup at 714.3 ps is thin in both trials. Its worst path is an input of
the upper row (``in_data[771]`` to ``column[0].input_row[1].row_word[3]``,
+0.2 ps), where release 3.0 had +7.3 ps; trial 1 read it at +1.4 ps, so the new
placement and not the repair stage moved it. Flat timing counts the input
budget from the mean clock arrival over both levels, which sign-off's top
run does not, and the top's own setup is +7.79 ps.

Not checked
-----------

* Only one seed of the placement was run for the new RTL; no attempt was made
  to win back the flat input margin.
* The repair stage of the 2.1 ECO flow (``flow/cpr_eco``) still times on its own
  extraction; release 2.1 is not rebuilt here.
