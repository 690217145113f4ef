The 1.4 GHz grade
=================

Release 3.0 lays both levels out once at the 1.4 GHz grade's 714.3 ps and signs
them off at both grades (specification, section Speed grades). The RTL is the
third base (read-clear in the source) and did not change for the grade. All
runs used 8 threads for the top and 6 for the tile, as the flows pin them.

The order of work departed from the plan in one point: the first tile and top
runs at 714.3 ps (trial 1, the flows with nothing changed but the period) were
started before the closure plan was written. The plan was written from trial
0 and from those runs, and went to the reviewer before any other change.

Trials
------

Figures are sign-off's ``--only slack`` at 714.3 ps unless marked flat
(``make flat-timing flat-clock flat-budgets`` at GRADE 1400).

=====  ==========================================  ====================  ====================  =================================
trial  change                                      tile setup, hold ps   top setup, hold ps    outcome
=====  ==========================================  ====================  ====================  =================================
0      release 2.0's layouts read at 714.3 ps      -10.1, +16.7          -18.7, +1.6           67 tile and 25 top endpoints miss;
                                                                                               the 2.0 tile view's minimum period
                                                                                               725.3 ps
1      synthesis and layout at 714.3 ps            +13.2, +17.7          not extracted         global route 6,400 tracks over
                                                                                               (2.0: 3,244); the router left 311
                                                                                               violations, extraction refused
1b     1, with the router called again while       (as 1)                -113.9, -0.6          route clean; insertion delay
       violations are left                                                                     697.5 ps flat against 650
2      span output registers kept with their       +1.0, +14.9           +6.8, +2.0            flat +7.3 / +1.0 ps, insertion
       gate's others, the tile's measured                                                      638.6 ps, skew 66.2 ps, budgets
       latency, broadcast 57% to the top                                                       pass, global route 1,264 over
=====  ==========================================  ====================  ====================  =================================

Trial 0 is the plan's reading (specification, section Closure plan at 1.4
GHz). Trial 1 closed the tile at once: synthesis at the shorter period and
repair took the slicer, rotator and detector paths from -10.1 to +13.2 ps, for
SLVT 22.9% to 24.4% and cell area 2,316.5 to 2,323.9 um2. The tile's netlist
at 714.3 ps fills its unchanged outline to a starting utilization of 71.6%
(71.7% in trial 2, ``make checks``), against 71.4% in release 2.0: it has
14,044 cells (14,054 in trial 2) against 13,991, the faster adders and wider
cells that synthesis picks for the shorter period. It closed at that outline,
so the outline was not grown.

The top of trial 1 did not route. The placer's wire length grew 3.8% (584,015
to 605,967 um) and the global route's 8.6%, and the crowded middle of the row
channel was over its tracks by up to 43%. The router ended on its own rule
with 311 violations, most of them end-of-line spacing on M2 and M4 at
(113.8, 88.1) to (119.5, 92.1), where it reported "more nets than tracks". A
further call of the router on the routed design cleared them in 80 s (a
scratch run), so the route stage now calls it again while violations are left
(``flow/cpr/route_repair.tcl``, trial 1b). That is the same rule that the ECO
stage follows.

Trial 1b routed clean but missed setup by 113.9 ps on the root gate's enable
(``u_seq.reset_stage[1]`` to ``u_seq.root_open``), and flat timing read 697.5
ps of insertion delay. The clock balance had delayed every branch to
627.0 ps, against 580.0 ps in release 2.0, with 1,120 delay cells against
827. Tracing the branches that took no delay cell found the latest one:
column 3's output-word gate, whose tree had six levels because 16 of its 192
registers (bits 0 to 15) stood in the south strip, 190 um from the others,
where the scan stitch had then chained them. Column 4's corrected-word gate
spanned both strips in the same way. The root gate's enable and the
sequencer take fixed delay lines that were set for the 580 ps target, so the
later target broke their path. Flat timing also showed that the rebuilt
tile's registers are clocked 188 to 203 ps after its pin, where the balance
still counted 216 ps from release 2.0's tile.

Trial 2 makes three changes, each from one of the findings:

* A step after global placement moves every span register under the
  output and correction gates that stands more than 40 um from the middle of
  its gate's registers to that middle, with the cells between it and its load
  (``flow/cpr/output_registers.tcl``). It moved 371 registers. The balance's
  latest branch came to 600.4 ps with 960 delay cells.
* The balance counts 203 ps for the tile (``CPR_TILE_INTERNAL_LATENCY``).
* The broadcast gives the top 57% of the period and the tile 43%, where the
  top used 395.2 ps against 392.9 ps at 714.3 ps (design review, row G3).

Global route came to 1,264 tracks over and the router needed one call. The
tile came out at +1.0 ps, against +13.2 ps in trial 1: its worst paths are
now the settings inputs into the slicer (``in_clip_max`` into the shell
clip), which keep 70% of the period. The change to the broadcast's share does
not touch them, so the 12 ps are the new netlist's placement, not the budget.

Figures of trial 2
------------------

From ``make flat-timing flat-clock flat-budgets`` at GRADE 1400::

    FIGURE flat_setup_slack_ns_func_slow 0.0073
    FIGURE flat_hold_slack_ns_func_fast 0.0010
    FIGURE insertion_delay_ps 638.6
    FIGURE clock_skew_ps 66.2
    flat: in_cos              378.6     407.2  column[4].row[1].u_tile/in_cos[1]
    flat: out_err             464.7     500.0  column[5].row[1].u_tile/out_err[1]

=============================  ==============  ==============  ==============
figure                         release 2.0     trial 1b        trial 2
=============================  ==============  ==============  ==============
period                         740.7 ps        714.3 ps        714.3 ps
top setup, hold (sign-off)     +7.66, +1.59    -113.9, -0.57   +6.84, +1.99
tile setup, hold (sign-off)    +13.5, +16.7    +13.2, +17.7    +1.0, +14.9
flat setup SS, hold FF         +7.3, +0.5      not run         +7.3, +1.0
insertion delay, skew (SS)     637.6, 95.7     697.5, 88.7     638.6, 66.2
global route overflow          3,244           6,400           1,264
tile SLVT, cells               22.9%, 16,370   24.4%, 16,451   24.9%, 16,764
=============================  ==============  ==============  ==============

At 740.7 ps every setup figure gains the 26.4 ps of the period. Hold does not
depend on the period, so the top's +1.99 ps and flat +1.0 ps at FF hold
release 2.0's +1.59 and +0.5 ps at both grades.

Not done
--------

* The tile's +1.0 ps leaves little for a later ECO at the faster grade. A
  further tile run for margin was not made.
* The 371 moved registers were not checked one by one; the rule also moved
  registers that stood in the row channel on purpose, if any did.
* The layout picture of trial 2 is the one in doc/images, made by ``make
  doc-images``.
