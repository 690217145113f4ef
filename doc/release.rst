Releases
========

Rebuilding a release
--------------------

Every release rebuilds from its own commit with the installed tools. A clone
is checked out at the commit, ``build/`` is linked to an empty folder, and make
runs with ``NUM_CORES=8``, because the layouts depend on the thread count:

.. code-block:: sh

   git clone REPOSITORY saar-cpr && cd saar-cpr && git checkout COMMIT
   ln -s /path/to/empty/folder build
   make place-tile final-tile views-tile place-top final-top views-top NUM_CORES=8
   make eco-top final-eco NUM_CORES=8        # release 1.2 only

The rebuilds below were made on 2026-12-24, one after the other, each in a
clean clone with an empty HOME. Each gave the final DEFs that its release
recorded, where it recorded them:

=======  =======  ====================================  ====================================  =======
release  commit   tile final DEF md5                    top final DEF md5                     time
=======  =======  ====================================  ====================================  =======
1.0      ababbfb  ``f3bc226785b58d0cff8521dc659a3012``  ``08d0b279aac0ee8309c0cab6ee66f561``  4.2 min
1.1      12ebf72  ``a64bb2e357de337fd31b8ad980b035f0``  ``f6aaf38cd24812cf6afb7b0684ee5fc4``  5.8 min
1.2      815b7ae  ``a64bb2e357de337fd31b8ad980b035f0``  ``70c9b17c78d3b733c30ea6ebcf0d0f70``  7.9 min
                                                        (the ECO'd top, ``build/cpr_eco``)
=======  =======  ====================================  ====================================  =======

Release 1.2's base top rebuilds as release 1.1's (``f6aaf38cd248``), and its
tile is release 1.1's. Release 1.0's final DEF md5 was not recorded at the
time, so its row is the first record of it.


Release 3.1
-----------

Release 3.1 mends two faults of release 3.0's control that a test of the
released block found (design review, rows H1 and H2), and changes nothing
else in the design. The RTL change is commit ada3e5f, in ``cpr_seq`` and
``cpr_checker``. The tile's layout is release 3.0's, byte for byte, and the top
is laid out again with release 3.0's outline and scripts. The block is **not
signed off**, for the same three targets as release 3.0.

What changed
~~~~~~~~~~~~

* After a core reset with ``CTRL.enable`` at 1, the core starts the enable
  sequence only once the settings copy sent after the reset has arrived, so the
  loop restarts from the programmed ``init_freq``. Release 3.0 restarted it from
  0 (interface, sections Settings and Enable and disable).
* A write to pilot entry 0 makes the checker read the entry again, and the span
  search compares with the new entry from the third ``clk`` edge after the
  write. Release 3.0 never searched for a table written after the enable
  (interface, section Where requests meet).
* The top bench has ``core_reset_4`` and ``core_reset_5`` and a ``pilots`` run,
  whose segments the ``access`` run also plays, and the model takes pilot
  writes during a segment. ``make lanes`` runs the new cases at one lane a tile
  and at both grades' periods. The control and checker unit benches have tests
  and mutants for both fixes and for the review's rows K1 and K2.
* The top's repair stage times on wires that OpenROAD extracts from a DEF, as
  sign-off and flat timing do (run ``control-fixes``). Its own extraction had
  read a hold path 12.8 ps better than sign-off.

Margins
~~~~~~~

=================================  ===================  ===================
figure                             1.35 GHz, 740.7 ps   1.4 GHz, 714.3 ps
=================================  ===================  ===================
tile setup, hold (sign-off)        +19.53, +14.89 ps    +1.05, +14.89 ps
top setup, hold (sign-off)         +34.19, +9.82 ps     +7.79, +9.82 ps
flat setup SS, hold FF             +26.6, +9.9 ps       +0.2, +9.9 ps
insertion delay, skew (SS)         626.1, 88.6 ps       626.1, 88.6 ps
idle, half load (SS)               4.74%, 54.52%        4.66%, 54.48%
full load, SS                      419.6 mW             435.2 mW
=================================  ===================  ===================

The flat setup slack at 1.4 GHz, on an upper-row stream input, fell from
+7.3 ps in release 3.0 to +0.2 ps.

Sign-off runs
~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` ran on a clean clone of a8be2b0 with an empty
HOME and took 95.2 minutes (run ``release-3.1``, excerpts
``make-signoff-3.1``). ``cpr_tile`` and ``cpr_tile_1400`` gave SIGNOFF PASS,
and ``cpr`` and ``cpr_1400`` SIGNOFF OPEN with only the die-area goal open.
Our own scripts passed at both grades but ``checks-top``, on the listed top
utilization (39.3%). ``make handoff`` passed on that build. Later commits
change only unit benches, CI, documents and records.

Rebuilding 3.1
~~~~~~~~~~~~~~

.. code-block:: sh

   git clone REPOSITORY saar-cpr-3.1 && cd saar-cpr-3.1 && git checkout a8be2b0
   ln -s /path/to/empty/folder build
   make place-tile final-tile views-tile place-top final-top views-top NUM_CORES=8
   md5sum build/cpr_tile/final/cpr_tile.def build/cpr/final/cpr.def

=======  =======  ==================  ==================
release  commit   tile final DEF      top final DEF
=======  =======  ==================  ==================
3.1      a8be2b0  ``d30ce1bbb704``    ``d72f8c6b3740``
=======  =======  ==================  ==================

Open items
~~~~~~~~~~

* Die area, the top's starting utilization (39.3%) and the aspect ratio, in
  ``signoff/pending``, as in release 3.0.
* Flat setup at 1.4 GHz keeps only +0.2 ps, on an upper-row stream input, and
  the tile +1.05 ps on its settings inputs; a later ECO at the faster grade has
  little room. Only one placement of the new top was run.
* The ECO flow of release 2.1 (``flow/cpr_eco``) still times on its own
  extraction, which read hold up to 12.8 ps better than sign-off on the top's
  clock taps.
* A fault deep in a status count still ends the top's equivalence proof with
  no answer (design review, row RC8), and the static drop still rests on the
  assumed bump map.
* Design review row K4: no bench case writes ``LOOP_FREQ`` between the copy
  that a clear uses and the clear.


Release 3.0
-----------

Release 3.0 of Saar-CPR is the third base. It takes release 2.1's change into
the source (a ``STATUS`` read clears both counts at the edge at which it
samples them; interface, section Status counts), and it adds a faster speed
grade: the same layouts are signed off at the specification's 1.35 GHz
(740.7 ps) and at 1.4 GHz (714.3 ps), for a line rate 3.7% above 43.2 GBd.
Both levels are laid out once, at 714.3 ps, so the 1.35 GHz grade gains the
26.4 ps on every setup path. The outline and floorplan are release 2.0's. The
RTL is frozen at 4664a23, and the grade needed no RTL change (specification,
sections RTL freeze and Speed grades). The block is **not signed off**: the
die area, the top's starting utilization and the aspect ratio miss their
targets, as in release 2.0.

What changed
~~~~~~~~~~~~

* ``rtl/``, the model, the cases and the benches hold the read-clear, as
  ``eco/status_clear.patch`` made them from release 2.0. The checker's
  assertions wait for the first core reset, since sign-off's gate-level runs
  start from random values.
* The func SDCs read the core period from ``CORE_PERIOD``, which each sign-off
  configuration sets (``signoff/cpr_1400.toml`` and
  ``signoff/cpr_tile_1400.toml`` beside ``cpr.toml`` and ``cpr_tile.toml``),
  and the hand-off gives a self-contained SDC for each grade.
* The layouts (run ``grade-1400``): the route stage calls the router again
  while violations are left, the span's output and corrected registers stay
  with their gate's others, the balance counts the rebuilt tile's 203 ps, and
  the broadcast gives the top 57% of the period.
* Our own period-dependent scripts run at either grade (``GRADE=1350`` or
  ``1400``), and flat hold may not fall below release 2.0's +0.5 ps, nor the
  top's hold below +1.59 ps (a goal of both top configurations).
* The top's equivalence proofs read their hints, and ``make eq-top-fault``
  shows a one-bit fault in the top end as not equivalent (24 s).
* The ECO stage holds the clock nets' wires through its route (run
  ``eco-clock-hold``, on release 2.1's ECO).

Margins
~~~~~~~

=================================  ===================  ===================
figure                             1.35 GHz, 740.7 ps   1.4 GHz, 714.3 ps
=================================  ===================  ===================
tile setup, hold (sign-off)        +19.53, +14.89 ps    +1.05, +14.89 ps
top setup, hold (sign-off)         +33.24, +1.99 ps     +6.84, +1.99 ps
flat setup SS, hold FF             +33.7, +1.0 ps       +7.3, +1.0 ps
insertion delay, skew (SS)         638.6, 66.2 ps       638.6, 66.2 ps
idle, half load (SS)               4.74%, 54.54%        4.66%, 54.51%
full load, SS                      419.9 mW             435.4 mW
=================================  ===================  ===================

Sign-off runs
~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` ran on a clean clone of 5ea916c with an empty
HOME and took 92.7 minutes (run ``release-3.0``, excerpts
``make-signoff-3.0``):

===============  ====================================================================
configuration    verdict
===============  ====================================================================
cpr_tile         SIGNOFF PASS, 27 passed, ``record`` included; setup +19.53 ps, hold
                 +14.89 ps
cpr_tile_1400    SIGNOFF PASS, 27 passed; setup +1.05 ps, hold +14.89 ps
cpr              SIGNOFF OPEN, 29 passed, ``goals`` open on the die area only; setup
                 +33.24 ps, hold +1.99 ps, 204.7 mW
cpr_1400         SIGNOFF OPEN, 29 passed, ``goals`` open on the die area only; setup
                 +6.84 ps, hold +1.99 ps, 215.1 mW
===============  ====================================================================

Our own scripts passed at both grades but two. ``checks-top`` failed on the
top's utilization (39.2%, listed), and ``spares-fault`` stopped on release
2.1's ECO'd top, which release 3.0 does not build. Its ECO faults moved to
``spares-eco-fault`` (739c75d), and ``make spares-fault`` at 4370c45 passed on
the same build without a layout stage running again. ``make handoff`` and
``make handoff-compare`` at both grades passed on that build. CI on a clean
clone of 4370c45 passed its 32 steps in 36.8 minutes.

Rebuilding 3.0
~~~~~~~~~~~~~~

Release 3.0 rebuilds from 5ea916c as every release does:

.. code-block:: sh

   git clone REPOSITORY saar-cpr-3.0 && cd saar-cpr-3.0 && git checkout 5ea916c
   ln -s /path/to/empty/folder build
   make place-tile final-tile views-tile place-top final-top views-top NUM_CORES=8
   md5sum build/cpr_tile/final/cpr_tile.def build/cpr/final/cpr.def

=======  =======  ==================  ==================
release  commit   tile final DEF      top final DEF
=======  =======  ==================  ==================
3.0      5ea916c  ``d30ce1bbb704``    ``064a082454c9``
=======  =======  ==================  ==================

Release 2.1 rebuilds from its own commit (section Rebuilding 2.0 and 2.1).

Open items
~~~~~~~~~~

* Die area (68,743 against 65,005 um2) at both grades
  (``cpr:goals:die_area_um2``, ``cpr_1400:goals:die_area_um2``), the top's
  starting utilization (39.2% against 62%, ``utilization_top``) and the aspect
  ratio (1.31 to 1 against about 1.5 to 1, ``aspect_ratio_top``), in
  ``signoff/pending``.
* The tile keeps only +1.05 ps of setup at 1.4 GHz, on its settings inputs
  into the slicer, and the top +1.99 ps of hold at FF; a later ECO at the
  faster grade has little room.
* A fault deep in a status count (the slip count's carry into bit 7) still
  ends the top's equivalence proof with no answer after about 20 minutes. It
  fails the check, but without a verdict (design review, row RC8).
* The static drop still rests on the assumed bump map.
* The 371 span registers that the placement step moved were not checked one by
  one (run ``grade-1400``).


Release 2.1
-----------

Release 2.1 of Saar-CPR is release 2.0 with one change made in metal only: a
``STATUS`` read clears both counts, slips and lock losses, at the ``clk`` edge
at which it samples them, so software that polls ``STATUS`` once an interval
reads the events of that interval (interface, section Status counts). Release
2.0's base masks are kept. The change stands in ``eco/status_clear.patch``
(RTL, model, case generator, cases and benches), which make applies to a copy
of the sources, and in the metal-only stage of ``flow/cpr_eco`` on release
2.0's final top (status counts ECO notes, section Read-clear ECO). The tile and
the base top are release 2.0's, and their final DEFs rebuild to release 2.0's
md5s. The block is **not signed off**: the die area and the top's starting
utilization miss their targets, as in release 2.0. Its design files are those
of commit 057fe0b. At dff9782 the ECO's stages route through the tools'
procedure instead of naming the router's own option; the ECO'd top rebuilt
from dff9782 on the same build has the same final DEF (48343b75b39a).

The change
~~~~~~~~~~

=========================  =====================================================
item                       release 2.1
=========================  =====================================================
RTL change                 ``cpr_checker`` only: ``status_read`` (the checker's
                           ``access_done`` of a ``STATUS`` access) clears both
                           counts and opens their gate
spares taken               37 logic spares of 7 groups beside the checker: 6
                           ``AOI21x1``, 6 ``NAND2x1``, 6 ``OAI21x1``, 5
                           ``NOR2x1``, 4 ``INVx1``, 3 ``INVx2``, 5 ``XNOR2x1``, 1
                           ``XOR2x1``, 1 ``BUFx4``; no flop and no gate
cells added, removed,      0, 0, 0, 0 (``[frozen]`` passes on base layers,
resized, moved             pins, pin order, outline and clock tree)
nets rerouted              111 (63 with new pins, goal 400)
masks                      13: M1 to M7 and V1 to V6. The signal crosses the
                           upper tile row on M7; kept below M6 it left 33
                           router violations. M8, M9 and V7 up are held
top setup, hold            +7.40 ps (func SS), +1.36 ps (FF); release 2.0:
                           +7.66 ps, +1.59 ps
flat setup, hold           +7.0 ps (SS), +0.7 ps (FF); release 2.0:
                           +7.3 ps, +0.5 ps
=========================  =====================================================

The margin that the change gives away is 0.26 ps of setup and 0.23 ps of hold
at the top and 0.3 ps of flat setup, on release 2.0's own worst paths, none of
which touches a new net. The router moved seven clock nets round the checker,
which we take as the cause (run ``eco-read-clear``). The paths through the new
nets keep 16.7 ps of setup and 52.4 ps of hold in the stage's own timing.

Sign-off runs
~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` ran on a clean clone of 057fe0b with an
empty HOME and took 75.3 minutes (excerpts ``make-signoff-2.1``):

==========  ====================================================================
level       verdict
==========  ====================================================================
cpr_tile    SIGNOFF PASS, 27 passed; setup +13.51 ps, hold +16.73 ps, as in release 2.0
cpr         SIGNOFF OPEN, 29 passed, ``goals`` open on the die area; release 2.0's
            layout, setup +7.66 ps, hold +1.59 ps
cpr_eco     SIGNOFF OPEN, 30 passed, ``goals`` open on the die area; ``frozen``
            (0 cells added, removed, resized, moved; 111 nets rerouted) and
            ``record`` pass; setup +7.40 ps, hold +1.36 ps, 203.2 mW
==========  ====================================================================

Our own scripts passed but the top's utilization (39.3%, listed), which
failed ``checks-top`` for the base top and ``eco-checks`` for the ECO'd top, so
``make signoff`` ended with exit 2 (run ``release-2.1``). On the ECO'd top scan
shift passed through all 25 chains, the four-state reset run on the final
netlist, the equivalence checker against the patched RTL (56 s), the spare
check with the 37 taken spares, the masks (held layers unchanged), flat timing
(setup +7.0 ps at SS, hold +0.7 ps at FF), flat clock (637.6 ps, skew 95.3
ps), flat budgets, power (idle 4.47%, half load 54.49%) and loop latency (18
cycles). The ECO'd top's figures were first recorded by a ``--record`` run in
the working build on the same final DEF (excerpt ``record-2.1-cpr_eco``).

Rebuilding 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is commit 057fe0b, and it rebuilds from that commit alone. From
893df89 on, ``rtl/`` holds the read-clear, so ``eco/status_clear.patch`` no
longer applies to the sources (11 of its 13 hunks fail), and from 68bc258 on
both levels are laid out at the 1.4 GHz grade's 714.3 ps. A clean clone is
checked out at the release and ``build/`` is linked to an empty folder, as
for every release:

.. code-block:: sh

   git clone REPOSITORY saar-cpr-2.1 && cd saar-cpr-2.1 && git checkout 057fe0b
   ln -s /path/to/empty/folder build
   make place-tile final-tile views-tile place-top final-top views-top NUM_CORES=8
   make final-eco views-eco NUM_CORES=8
   md5sum build/cpr_tile/final/cpr_tile.def build/cpr/final/cpr.def build/cpr_eco/final/cpr.def

``make signoff NUM_CORES=8`` in place of the two builds makes the same three
layouts and then runs the whole sign-off of each and our own scripts (75.3
minutes above). Release 2.0 rebuilds the same way from 8dd0bce, without
``final-eco views-eco``. The final DEFs are:

=======  =======  ==================  ==================  ==================
release  commit   tile final DEF      top final DEF       ECO'd top final DEF
=======  =======  ==================  ==================  ==================
2.0      8dd0bce  ``646b2d5d262e``    ``79f4dfe818ac``
2.1      057fe0b  ``646b2d5d262e``    ``79f4dfe818ac``    ``48343b75b39a``
=======  =======  ==================  ==================  ==================

Open items
~~~~~~~~~~

* Die area and the top's starting utilization, as in release 2.0, under
  ``cpr:goals:die_area_um2``, ``cpr_eco:goals:die_area_um2`` and
  ``utilization_top`` in ``signoff/pending``.
* The change gives away 0.26 ps of setup and 0.23 ps of hold at the top. Holding
  the clock nets during the ECO's route was not tried.
* The four-state reset run on the ECO'd netlist cannot see the new signal at
  work, since the counts stay 0 through it (design review, row RC5).
* The top's equivalence hints are not read, because the tile is not defined in
  the synthesis stages, so a faulty top netlist may end as no answer rather than
  as not equivalent (design review, row RC8). Both still fail the check.
* The stage maps only a change whose ends are each their old function combined
  with one new signal; another change stops it with a message.
* The static drop still rests on the assumed bump map.

CI (``.ci/run``) on a clean clone of dff9782 with an empty HOME passed its 32
steps in 37.8 minutes, the patched copy's benches (21 minutes) and the ECO'd
top's layout checks (18 minutes) the longest ECO steps. With those benches
started early and the ECO'd top's constraint checks left to the base top's,
which read the same constraints, CI on a clean clone of c9a5499 passed its 32
steps in 30.2 minutes. It leaves out the ECO'd top's whole sign-off, our own
scripts on it and the hand-off, which ``make signoff`` and ``make handoff``
run.

``make handoff`` and ``make handoff-compare`` ran on the same build at
057fe0b and take the ECO'd top (run ``handoff-2.1``): the views agree with
flat timing at the ports within 0.9 ps at SS and 0.45 ps at FF, as for release
2.0.


Release 2.0
-----------

Release 2.0 of Saar-CPR is the second base. Release 1.2's status counts are in
its source (RTL frozen at 4507263), and both levels carry spare cells
(specification, section Spare cells): 274 in the tile and 826 at the top. The
outline, floorplan, constraints and flow settings are release 1.1's apart from
the spares. The block is **not signed off**: the top's die area and starting
utilization miss their targets, as in release 1.1. Its design files are those
of commit 8dd0bce.

Sign-off runs
~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` ran on a clean clone of 8dd0bce with an empty
HOME and took 40.8 minutes (``runs/2026-12-24-second-base.rst``, excerpts
``make-signoff-2.0``). The spares moved the recorded figures, so the tile's
run failed on ``record`` alone, and the top's on ``record`` and on ``levels``,
which reads the tile's verdict. Whole ``--record`` runs on the same build, the
tile's first, renewed ``runs/signoff.csv`` (excerpts ``record-2.0``):

==========  ====================================================================
level       verdict of the ``--record`` run
==========  ====================================================================
cpr_tile    SIGNOFF PASS, 26 passed; setup +13.51 ps, hold +16.73 ps, drop
            0.16%, 4.826 mW
cpr         SIGNOFF OPEN, 28 passed, ``goals`` open on the die area; setup
            +7.66 ps, hold +1.59 ps, drop 1.87%, 203.2 mW with each tile at its
            own run's power
==========  ====================================================================

Our own scripts passed but ``utilization-top`` (39.3%, listed) and the fault
run of the SLVT figure, which stopped on a spare kept from changes and was
mended in the fault script after the run (``make figures-fault`` then passed).
Scan shift passed through all 25 chains of the top and both of the tile, the
four-state reset run on the RTL, the synthesized and the final netlists, the
spare check at both levels with its faults, flat timing (setup +7.3 ps at SS,
hold +0.5 ps at FF), flat clock (637.6 ps, skew 95.7 ps), flat budgets, power
(idle 4.47%, half load 54.49%), loop latency (18 cycles) and the equivalence
checker on both final netlists. The final DEF md5s are 79f4dfe818ac (top) and
646b2d5d262e (tile).

CI (``.ci/run``) on a clean clone of efdeccf passed its 25 steps in 22.6
minutes, with the top's layout sign-off the longest step (16.8 minutes) and
``utilization_top`` reported as listed.
After the equivalence proofs took the reset claim and the synthesis stages
as hints, CI on a clean clone of 691c69d passed its 25 steps in 22.2 minutes.
Its final DEFs equal the release's (79f4dfe818ac and 646b2d5d262e).

``make handoff`` and ``make handoff-compare`` ran on the same build at commit
322fc0b, whose layout inputs equal 8dd0bce's (run ``handoff-2.0``). The views'
port timing agrees with flat timing within 0.9 ps at SS and FF. The insertion
range of the top's view is wider than release 1.1's (469.0 to 585.7 ps at SS),
because the spare flops are its earliest and latest sinks, so the chip's spine
is set from flat timing (integration notes, section Port budgets and clock
arrival).

Open items
~~~~~~~~~~

* Die area and the top's starting utilization, as in release 1.1, under
  ``cpr:goals:die_area_um2`` and ``utilization_top`` in ``signoff/pending``.
* Margins are thinner than release 1.2's: top setup +7.66 ps and hold +1.59 ps
  (release 1.2: +22.65 and +3.94 ps), flat hold +0.5 ps. The run record says
  what the spares and the rebuilt top each cost.
* The base flow's repair stage stops where it must buffer the core reset's
  port (seen in one trial layout, not in this one).
* The ECO stage does not yet map a change onto the spares.
* CI of 08492b6 on its own host ended the tile's equivalence proof with no
  answer, where the same layout proved here. The proofs now start from each
  level's reset and read synthesis's inner stages as hints. The cause on that
  host was not found (run ``ci-equivalence``).
* The static drop rests on the assumed bump map.

Release 1.2
-----------

Release 1.2 of Saar-CPR is release 1.1 with the status counts ECO (the status
counts ECO plan): ``STATUS`` bits 23 to 16 count slips and bits 31 to 24 lock
losses. The tile and the top's floorplan are release 1.1's. The change stands
in ``eco/status_counts.patch``, which make applies to a copy of the sources,
and in a stage on release 1.1's final top database, so release 1.1's RTL,
model, bench, cases, constraints and flow are unchanged, and make still
rebuilds its databases exactly (top final DEF md5 f6aaf38cd248 on this
machine, as in release 1.1's record). The block is **not signed off**: the
top's die area and starting utilization miss their targets, as in release 1.1.

The ECO
~~~~~~~

=========================  =====================================================
item                       release 1.2
=========================  =====================================================
RTL change                 ``cpr_checker`` only: the counts take a span decision
                           one cycle after the state, on a new gate
                           ``u_gate_counts``; a ``STATUS`` read in the cycle of a
                           decision waits one cycle
cells added, removed       152 (21 flops, a gate, a leaf buffer, 92 gates and
                           repair buffers), 40 (the old multiplexers of
                           ``acc_rdata[31:16]`` with their buffers)
start cells resized,       0, 0 (``[frozen]`` passes on pins, pin order,
moved                      outline, placement and clock tree)
nets rerouted              525 (goal 1,500)
top setup, hold            +22.65 ps (func SS), +3.94 ps (FF); release 1.1:
                           +10.34 ps, +3.94 ps
=========================  =====================================================

The trials that led to it are in ``runs/2026-12-24-eco-status-counts.rst``.
The change could not have been made in metal only, since the base has no spare
cells (the ECO plan, section Spares, says what a next base would need).

Sign-off runs
~~~~~~~~~~~~~

``make signoff`` ran on a clean checkout of f77a0c8 beside the lock, with
``build/`` linked to an empty folder, ``NUM_CORES=8`` and an empty HOME, and
took 75 minutes (``runs/2026-12-24-release-1.2.rst``, excerpts
``make-signoff-1.2``).

==========  ==========================================================
level       ``make signoff``
==========  ==========================================================
cpr_tile    SIGNOFF PASS, 27 passed; setup +14.86 ps, hold +18.36 ps
cpr         SIGNOFF OPEN, 29 passed, ``goals`` open (release 1.1's top)
cpr_eco     SIGNOFF FAIL on ``record`` alone, where the power figure had
            been recorded from a working build; after the figure was
            recorded from this build (9af7d5a), the whole run on the same
            build gave SIGNOFF OPEN, 30 passed, ``goals`` open on the die
            area; setup +22.65 ps, hold +3.94 ps, drop 1.81% (VSS) and
            1.49% (VDD), ``[frozen]`` passed
==========  ==========================================================

Our own scripts passed on both tops but ``utilization-top``, which is listed
in ``signoff/pending``: scan shift through all 25 chains, the four-state
reset run on the final netlist, flat timing (ECO'd top: setup +13.1 ps at SS,
hold +3.9 ps at FF), flat clock (625.6 ps, skew 67.2 ps), flat budgets,
gated flops (98.9%), power (idle 4.27%, half load 54.20%), loop latency (18
cycles) and the equivalence checker on each final netlist. No ``--release``
run was made of this release: a release run allows nothing open, and the die
area stays open.

CI (``.ci/run``) on a clean clone of 9af7d5a passed its 31 steps in 36.8
minutes, the ECO's steps included (``runs/2026-12-24-release-1.2.rst``).

Hand-off
~~~~~~~~

``make handoff`` builds release 1.2's hand-off views as in release 1.1 (GDS,
LEF, Liberty by corner, netlists, SPEF and SDC), with the top taken from the
ECO's final database (flow variant ``eco``) and the tile from release 1.1.
It ran on the working build of 66d4072 with ``HANDOFF_LAYOUTS`` empty, and its
manifest names the ECO's GDS, Liberty, SPEF and netlist for the top.
``make handoff-compare`` was not run on release 1.2.

Open items
~~~~~~~~~~

* Die area and the top's starting utilization, as in release 1.1 (below),
  under ``cpr:goals:die_area_um2``, ``cpr_eco:goals:die_area_um2`` and
  ``utilization_top`` in ``signoff/pending``.
* Hold at FF is still thin: +3.9 ps at the top and in flat timing, on the same
  scan hop as in release 1.1.
* The new counts arrive on a branch of ``u_span.column[3]``, chosen by the
  stage, and no run compares the ECO's views with flat timing
  (``make handoff-compare`` ran on release 1.1's top only).
* The static drop rests on the assumed bump map, as in release 1.1.

Release 1.1
-----------

Release 1.1 of Saar-CPR is the layout with abutted tile columns
(``top-abutted``). Its RTL, constraints, flow and sign-off configuration are
those of commit 12ebf72, on which ``make signoff`` ran; the release commit
adds only documents, records and pictures. The RTL is frozen at 0adc83d, as in
release 1.0. The block is **not signed off**: the top's die area and starting
utilization miss their targets, as listed below.

Sign-off runs
~~~~~~~~~~~~~

``make signoff`` ran on a clean checkout of 12ebf72 beside the lock, with
``build/`` linked to an empty folder and ``NUM_CORES=8``. It built both levels
from the committed files, ran the whole sign-off of the tile and of the top
and then our own scripts, and took 40 minutes. ``signoff run
--release`` then ran on each level on the same checkout and build. Excerpts
are in ``runs/excerpts/`` (``make-signoff-1.1``, ``release-1.1``), and the run
record is ``runs/2026-12-23-release-1.1.rst``.

==========  ==========================================  ==========================================
level       ``make signoff``                            ``--release``
==========  ==========================================  ==========================================
cpr_tile    SIGNOFF PASS, 27 passed; setup +14.86 ps,   SIGNOFF PASS, 27 passed
            hold +18.36 ps, drop 0.14%
cpr         SIGNOFF OPEN, 29 passed, ``goals`` open;    SIGNOFF FAIL, 29 passed, ``goals``
            setup +10.34 ps, hold +3.94 ps, drop        failed, since a release run allows
            1.82% (VSS) and 1.50% (VDD)                 nothing open
==========  ==========================================  ==========================================

Our own scripts passed but ``utilization-top``, which is listed in
``signoff/pending``, so ``make signoff`` ended with exit code 1: flat timing
(setup +10.2 ps at SS, hold +3.9 ps at FF), flat clock (insertion 625.8 ps,
skew 67.1 ps at SS), flat budgets, scan shift through all 25 chains of the top
and both of the tile, the four-state reset runs, the loop latency (18 cycles),
power, equivalence of both final netlists with the RTL, and each script's
fault run.

CI (``.ci/run``) on a clean clone of the release's documents commit passed
its 25 steps in 20.9 minutes, against 35.5 minutes before, with the top's
layout sign-off still the longest step (15.3 minutes).

Area
~~~~

``make area-table`` splits the top's cells by origin
(``runs/2026-12-23-top-area.rst``):

===========================================  ==============  ==============
top's cells, um2                             release 1.0     release 1.1
                                             layout          layout
===========================================  ==============  ==============
synthesized                                  3,989.8         3,991.1
after placement                              5,935.1         5,818.1
final                                        7,284.1         6,750.1
of which hold pads                           1,139.0         680.3
die                                          72,897          68,743
===========================================  ==============  ==============

The 1.0 column is the layout of 7f1269f on the release 1.0 floorplan, rebuilt
from fd6f233 with the same final DEF.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the same set of views as in release 1.0 (below): the
merged GDS, the LEF abstracts (top supply pins on M9, tile on M6), Liberty at
SS, TT and FF from one corner a session, the netlists with and without supply
pins, the SPEF of each level and the SDC of each mode, with a manifest.
``make handoff-compare`` on this layout agrees with flat timing at the ports
within 1.2 ps (Saar-CPR integration notes, section Liberty view against flat
timing).

Power
~~~~~

From ``make power`` in ``make signoff``. SRAM figures rest on the SRAMs'
typical-only view and are estimates.

======  =========  ==========  ==========  =========  =========
corner  workload   cells mW    clock mW    SRAM mW    total mW
======  =========  ==========  ==========  =========  =========
SS      full load  202.97      29.27       178.73     410.97
SS      half load  113.73      17.20       91.82      222.75
SS      idle       9.46        0.45        3.28       13.19
TT      full load  241.04      37.43       178.74     457.21
TT      half load  133.66      21.93       91.83      247.42
TT      idle       7.81        0.48        3.28       11.56
======  =========  ==========  ==========  =========  =========

Idle is 4.27% of full load at SS on standard cells with the clock tree
(target 15%), and half load 54.20% of full load on total power (target 58%).

Open items
~~~~~~~~~~

* Die area: 68,743 um2 (300.240 x 228.960 um) against the locked 65,005 um2.
  The tile columns now abut and only the west channel stays. At 65,005 um2 the
  top's cells would fill 90% of the area left to them after placement and
  105% in the final layout, and the abutted layout's global routing already
  ends 3,893 tracks over in the row channel (``top-abutted``).
* Starting utilization of the top: 39.2% against 62%, for the same cause.
* The static drop rests on an assumed bump map of 43.2 um a net; a bump map of
  the chip must replace it.
* Hold at FF is thin: +3.9 ps at the top and in flat timing, on a scan hop
  between two correction registers, after the repair margin went from 20 ps to
  10 ps (``top-area``).

Release 1.0
-----------

Release 1.0 of Saar-CPR is commit ababbfb. Its RTL, constraints, flow and
sign-off configuration are those of commit 8a637bf, on which the runs below
were made; the later commits change documents, records and the recorded
sign-off figures only. The block is
**not signed off**: the top's die area and starting utilization miss their
targets, as listed below.

Sign-off runs
~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~

From the bench's workloads on the final netlists and parasitics
(``make power``, layout of 37fd94e). SRAM figures rest on the SRAMs'
typical-only view and are estimates.

======  =========  ==========  ==========  =========  =========
corner  workload   cells mW    clock mW    SRAM mW    total mW
======  =========  ==========  ==========  =========  =========
SS      full load  205.50      29.22       178.68     413.40
SS      half load  115.04      17.07       91.80      223.91
SS      idle       9.43        0.48        3.28       13.18
TT      full load  243.27      37.31       178.69     459.27
TT      half load  134.72      21.74       91.80      248.26
TT      idle       7.47        0.51        3.28       11.26
======  =========  ==========  ==========  =========  =========

Idle is 4.22% of full load at SS on standard cells with the clock tree
(target 15%), and half load 54.16% of full load on total power (target 58%).

Open items
~~~~~~~~~~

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
