Status counts ECO
=================

Release 1.2 adds two read-only counts to ``STATUS``, so that link-monitoring
software can tell a noisy link from a clean one without reading ``STATUS``
every span. The change is made as an ECO on the routed top of release 1.1.
Release 1.1's RTL, model, bench, cases, constraints and flow stay as they are,
and make still rebuilds its databases exactly. The change stands in
``eco/status_counts.patch``, which make applies to a copy of the sources in
``build/cpr_eco/src``. The layout change is a scripted stage on the final top
database of release 1.1 (``flow/cpr_eco``).

In the second base
------------------

Release 2.0, the second base, carries the change in its own sources (``rtl/``,
the model, the case generator, the cases and the benches), so the patch and the
ECO's sign-off configuration have left the head's build. Both stay in release
1.2's commits (doc/release.rst gives the commands that rebuild it).

The ECO stage itself stays, so that the next functional change can be made on
release 2.0's final databases in the same way:

- ``flow/cpr_eco/eco.mk`` takes the change as ``ECO_PATCH=FILE`` and applies it
  to a copy of the sources, which is synthesized with the base's script and
  settings (``constraints/cpr_eco_synth.sdc`` adds its setup margin for the
  cones only).
- ``flow/cpr_eco/cones.py`` finds the changed registers and ends and takes
  their cones from the new netlist down to the nets that the final layout
  already has, matched by random simulation words.
- ``flow/cpr_eco/eco.tcl`` holds every start cell, removes the cells that the
  change leaves without loads, places the new cells, stitches new flops into
  the chains, repairs only new cells and routes the touched nets
  incrementally, as a stage of its own in flow variant ``eco``.
- ``make eq-eco`` proves the stage's final netlist equal to the patched RTL,
  and ``make eco-checks`` runs our own scripts on the result.

The removal of dead start cells never reaches a spare, because it follows only
the nets whose loads the change took away. The stage still adds new cells, as
it did for release 1.2. Mapping a cone onto release 2.0's spare cells, which
would make a small change metal-only, is not scripted yet: the spares and the
rules for using them are in the specification, section Spare cells.

The new fields
--------------

=========  ===========  ===================================================================
bits       name         counts
=========  ===========  ===================================================================
[23:16]    slips        span decisions in LOCKED, at word 111 of a counted span with the
                        best count at or above ``lock_threshold``, whose best turn differs
                        from the pending turn before it. Entering LOCKED from TEST sets the
                        pending turn and is not a slip, also after a lock loss.
[31:24]    lock_losses  returns from LOCKED to SEARCH. They happen at word 111 of a span
                        below the threshold when the miss count reaches ``miss_limit``, so
                        ``miss_limit`` 1 loses the lock at the first such span and
                        ``miss_limit`` 0 never does.
=========  ===========  ===================================================================

Both counts saturate at 255 and are kept in the core clock domain by the pilot
checker. A clear, and so the core reset and a disable of the subcarrier, sets
both to 0. A read never changes them. A clear that takes the checker from
LOCKED to SEARCH is not a lock loss.

A count takes a span decision one ``clk`` cycle after the state, the pending
turn and the best count take it. A ``STATUS`` read samples all of its fields at
one ``clk`` edge: ``u_link.acc_rdata`` loads at the edge that ends the cycle in
which the checker's ``access_done`` is 1, and returns the values registered at
the edge before. A read that reaches the checker (``access_start``) in the cycle
of a span decision is held one cycle, so that every read returns all fields as
they stand after a whole decision.

Where requests meet:

- An increment and a clear: the clear wins. A clear at the decision edge, or
  at the next edge, where the count would change, leaves 0.
- A read and a span decision: a read that samples before the decision returns
  all old fields. A read that reaches the checker in the cycle of the decision
  is held one cycle and returns all new fields, counts included. No read
  returns a new pending turn with an old count.
- An increment at 255: the count stays at 255 until a clear.
- A read after a core reset: ``pslverr`` while ``INFO.core_in_reset`` is 1,
  then 0 in both counts.
- An APB reset alone does not touch the counts, but its defaults disable the
  subcarrier, and the disable clears them before the first read after the
  reset is served. That read returns 0.

RTL change
----------

The change stays inside ``cpr_checker``. The decision path from the turn counts
to the state and the pending turn already uses most of the cycle (the top's
worst setup slack in release 1.1 is on it), so the counts cannot be decided in
the same cycle without a second compare of the turn counts behind it. The first
two tries, counts beside the state register, missed setup by 231 and 242 ps
once routed (section Trials). The counts therefore take the decision one cycle
later, from the lock and the pending turn held across it:

- ``decided``, ``decided_turn`` and ``decided_locked`` hold, for one cycle, that
  a decision took place, the pending turn before it and whether the checker was
  LOCKED.
- ``slip_count`` and ``loss_count`` add one when ``decided`` shows a LOCKED
  decision that changed the pending turn, or that left LOCKED for SEARCH.
- All of them are clocked by a new gate, ``u_gate_counts``, enabled by the
  decision (``count_last``), by ``decided`` and by the clear. So the counts are
  gated flops, and the gate stands beside them.
- ``status_wait``, on the always-on clock beside ``access_done``, holds a
  ``STATUS`` read that arrives in the cycle of a decision.
- The ``STATUS`` word of the access read data carries the counts in bits 31 to
  16, which read 0 in release 1.1.

Registers whose next state changes, and so the cones that the ECO brings in:

- 21 new registers: the two counts, ``decided``, ``decided_turn``,
  ``decided_locked`` and ``status_wait``
- ``u_checker.access_done``, which gains the hold
- ``u_link.acc_rdata[31:16]``, the access result register on the core side,
  whose data input gains the counts
- the enable of the new gate

No tile and no other unit changes.

Layout method
-------------

The stage (``flow/cpr_eco/eco.tcl``) reads release 1.1's final top database and
runs these steps, each a short labelled group of tool commands:

1. Synthesize the patched copy with the base flow's synthesis script and
   settings. Only the cones below are taken from this netlist, so its
   constraints add a setup uncertainty of 250 ps on ``clk``
   (``constraints/cpr_eco_synth.sdc``). At the real period the counts'
   increment came out as a ripple chain that missed setup by 140 ps once routed.
2. Find the changed ends (``flow/cpr_eco/cones.py``): every register or clock
   gate input of the new netlist that the base synthesized netlist lacks, and
   every one whose support reads a new register. Ends whose support changed
   without a new register (two in the last run, ``best_count[6]`` and
   ``state[1]``, where synthesis restructured an unchanged function) keep
   their layout logic, and the equivalence checks below cover them.
3. Walk each changed end's cone back through the new netlist. A cone ends at
   register outputs, ports, gate and block pins, which keep their names, and
   at every net whose function the final layout already has. Functions are
   matched by random simulation words of 2,048 bits on both netlists, taken
   only where both values occur often. In the last run 42 layout nets were
   taken this way, such as the partial terms of the old multiplexers of
   ``acc_rdata``, and the cones came to 92 gates.
4. Create the new cells with names under the prefix ``eco_``, the new
   registers as the scan flops that the base flow uses, and the new gate.
   Rewire the data inputs of the changed registers that already exist, and
   remove the start cells that this leaves without loads.
5. Clock the new gate from the branch of an existing gate on the same clock,
   within 40 um of its flops and above the rows of the tile outputs' buffers,
   the one whose own flops launch with the most setup slack. Each gate has a
   branch of its own, balanced by small delay buffers, so the new gate stands
   right beside that gate and adds only its clock pin to the branch. Placed
   at its flops instead, its clock wire slowed the branch behind it and cost
   21 ps of setup elsewhere. The gate drives its 20 flops through one leaf
   buffer, a BUFx6f like the other leaves of the checker. ``status_wait``
   hangs on the leaf of ``store_read_done``, which shares its clock.
6. Stitch the new flops into the clock domain's scan chains ahead of a flop of
   the same tree, with scan enable from that flop's net.
7. Place the new cells at the mean of what they connect to, at least 4 um
   above the upper tile row. The row channel, where the checker's registers
   are, was full before the ECO, and the band's lowest rows hold the buffers of
   the tiles' north-edge outputs. Where the layout carries a signal as several
   buffered copies, a new cell takes the copy nearest to it. Fill is taken
   out, every start cell is held for the legalizer, and after routing the fill
   goes back wherever it overlaps no new cell; new fill (``ECO_FILLER_``) closes
   the gaps. The legalizer, and the repair's own legalizing, still move two
   held buffers in the west channel by one site; the stage puts them back.
8. Repair with every start cell held (``dont_touch``), so only new cells are
   sized or rebuilt and new buffers go only on nets, with the base flow's
   margins. Then incremental global routing and detailed routing, in which the
   wires of release 1.1 give way last.
9. Time again on the extracted wires and mend setup with new buffers only, no
   start cell sized or moved, then route again. The new wires over the tiles
   run beside the buses there and load them.
10. Fill, the final DEF, the merged GDS and the top's views at each corner, by
    the base flow's finish steps in the flow variant ``eco``.

No setting of the base flow changes.

Frozen
------

``signoff/cpr_eco.toml`` includes the same locked limits of the top and names
the patched copy's design. Its ``[frozen]`` table starts from release 1.1's
final top DEF and keeps the pins, the pin order, the outline, the placement and
the clock tree. Its exceptions are the start cells that the change leaves
without loads (removed), the new flops and gate and the gate's leaf buffer
(new clock tree cells), by name as the stage lists them in
``build/cpr_eco/reports``. Fill is not counted by the check.

Targets
-------

The targets come from the resynthesized cone, before the stage runs, and stand
as goals of ``signoff/cpr_eco.toml``:

=================  =====  ================================================================
figure             bound  derivation
=================  =====  ================================================================
cells_added        250    the cone's 115 cells (92 gates, 21 flops, the gate and its leaf
                          buffer) and as many again for repair buffers
cells_removed      60     the 16 multiplexers of ``acc_rdata[31:16]``, the repair buffers
                          behind them and the old logic of ``access_done``, 40 in all,
                          and half again
cells_resized      0      start cells are held
cells_moved        0      start cells are locked
nets_rerouted      1,500  about 250 nets whose pins change; global routing rips up the
                          nets round congested places and the router moves neighbours,
                          about four for each changed net in the trials
=================  =====  ================================================================

Spares
------

The change could not have been made in metal only. Release 1.1 has no spare
cells, and the change needs 21 flops, a clock gate and about 90 gates. Release
2.0 carries spare groups at both levels, with more beside the pilot checker,
sized for a change of this one's size (specification, section Spare cells).

Tests
-----

- The model first, then the top-level bench in the patched copy: slips made by
  a quarter-turn phase step while LOCKED, lock losses made by pilots that miss
  beyond ``miss_limit``, each count checked after each event, a clear in
  mid-count and each reset alone in mid-count with an access in the first
  cycle after it ends.
- A unit bench of the checker (``tests/checker``) for saturation at 255, an
  increment and a clear in one cycle, a ``STATUS`` read around a decision, the
  definitions, and 14 hand mutants.
- Mutants of the patched design at the same bars, by sign-off.
- On the ECO'd layout (``make eco-checks``): scan shift through every chain,
  the four-state reset run on the final netlist, flat timing and clock arrival,
  gated flops, power ratios and loop latency. Hold must stay at or above 0 in
  every mode and corner, flat too.
- Equivalence: sign-off's ``equiv`` against the resynthesized patched RTL and
  ``rtl`` against the patched RTL, and the equivalence checker on the ECO's
  final netlist (``make eq-eco``).

Trials
------

The record of the ECO's runs (``runs/``) gives the figures of each trial.

Read-clear ECO (release 2.1)
----------------------------

Release 2.1 clears both ``STATUS`` counts at the ``clk`` edge at which a
``STATUS`` read samples them (interface, section Status counts), so that
software that polls ``STATUS`` once an interval reads the events of each
interval. The base masks of release 2.0 are kept: the change is made in the
metal layers only, on the spare cells that release 2.0 placed beside the pilot
checker (specification, section Spare cells). Release 2.0's sources, bench and
cases stay as they are. The change stands in ``eco/status_clear.patch``, which
make applies to a copy of the sources as for release 1.2.

RTL change
~~~~~~~~~~

The change stays inside ``cpr_checker`` and adds no register:

- ``status_read`` is ``access_done && access_status``, which is 1 in the cycle
  that ends with the edge at which ``u_link.acc_rdata`` samples a ``STATUS``
  read.
- Both counts load 0 when ``clear || status_read``.
- ``u_gate_counts`` is also enabled by ``status_read``, so the counts' gate
  opens for the clearing edge. ``decided``, ``decided_turn`` and
  ``decided_locked`` share that gate and load at that edge too. That changes
  nothing that is read: where a decision falls on the read edge the gate is
  open anyway, and otherwise ``decided`` loads the 0 that it holds, while the
  turn and lock are read only when ``decided`` is 1.

A read that reaches the checker in the cycle of a span decision is held one
cycle (release 2.0's rule), and the counts take a decision one edge after it,
so a sampling read and an increment never meet at one edge. The assertion
``no_count_at_read`` in the RTL checks that in every bench run.

Plan
~~~~

We worked the change through release 2.0's final top netlist and DEF before
writing any script. Its cells lie far apart:

- ``u_checker.access_done`` (144, 188) and ``u_link.access_status`` (144, 204)
  are in the north strip, beside the link. Both are scan flops with ``QN``
  only, and each drives one buffer (``rebuffer14870``, ``rebuffer6926``).
- The 16 count flops and ``u_gate_counts`` are in the row channel between the
  tile rows, at x 176 to 181 um and y 90 to 95 um. Each count's ``D`` is driven
  by an ``AO32x1``, and the gate's enable by an ``OR3x1``.
- The tiles abut in x, so the row channel meets the north strip only through
  the west channel (x 0 to 3 um). Beside the upper tile row that channel has no
  rows, and in release 2.0 it carries 54 to 58 nets on M3 (84 tracks) and 51
  to 57 on M5 (63 tracks) between y 110 and 175 um.

The changed ends and the gates that the plan gives them, with ``s`` for
``status_read`` (all nets named here exist in the start layout):

==============================  ==================================================  =====
end                             new logic                                           cells
==============================  ==================================================  =====
``s``                           ``NOR2(net14870, net6926)`` at the north strip      1
``s`` to the row channel        a chain of buffers along the north strip, down the  about
                                west channel and along the row channel, about       11
                                420 um
16 count ``D`` inputs           ``NOR2(INV(d), s)``, with ``d`` the old ``D`` net   32
``u_gate_counts`` ``ENA``       ``INV(NOR2(e, s))``, with ``e`` the old enable      2
==============================  ==================================================  =====

By kind this is 18 two-input NOR functions, 17 inverters and about 11
buffers, some 46 spares, and no flop or clock gate. A NOR function takes a ``NOR2x1`` or
an ``AOI21x1`` with ``A1`` and ``A2`` on one net. An inverter takes an
``INVx1``, an ``INVx2`` or an ``XNOR2x1`` with one input left on its group's
``TIELOx1``. A buffer takes a ``BUFx4`` or a ``BUFx2``. With the signal in
one polarity a logic group can so serve two count bits (its ``NOR2x1`` and its
``AOI21x1``). The bits and the enable take the groups of the
row channel within 50 um of the counts (the checker's ``spare_logic_68`` and
70 to 74, and the grid's 20 to 24, eleven groups), ``s`` takes
``spare_logic_69`` or 32 beside ``access_done``, and the buffers come from the
grid groups at y 191 um in the north strip (27 to 31) and at y 89 um in the
row channel (15 to 20). The west channel beside the upper row holds no spare,
so one stage of the chain spans about 100 um there.

No start cell is left without loads. The old ``D`` drivers now drive the
inverters and the old ``OR3x1`` drives the new ``NOR2``, so they stay placed
and connected as they are, and keep toggling as in release 2.0. The taken
spares' unused inputs stay on their tie nets, and the tie cells keep the loads
of their group's other spares.

Nets
~~~~

About 75 nets change their pins: the 16 new ``D`` nets, the 16 old ``D`` nets,
which lose the flop and gain an inverter, the 16 inverter outputs, the three
nets of the enable, about 12 nets of the ``s`` chain, the two buffered flop
outputs that ``s`` reads, and the tie nets of about ten groups, which lose
loads. The router can move neighbouring wires to make way, which release 1.2
saw for about four neighbours a changed net, so the goal on rerouted nets is
400.

Layers and masks
~~~~~~~~~~~~~~~~

The first runs changed this plan (section Changes of the plan). The tiles'
obstructions cover M1 to M6, and over the tiles the top routes on M7, so a
straight path from the north strip down to the row channel would need M6 and
M7. The route through the west channel keeps every new wire on M1 to
M5. The change therefore holds M6, M7, M8 and M9 and the vias from V5 up, in
``[frozen] layers``. The masks that it may change are M1 to M5 and V0 to V4;
the run record lists those that the final layout really changes. Where the
router would move a wire on a held layer, the nets with wires there are made
special wires before the route, so that it cannot move them (specification,
section Use in an ECO).

Timing
~~~~~~

The path from ``access_done`` to a count's ``D`` runs through about 13 cells
and 420 um of wire. At SS we expect about 400 ps, against a period of 740.7 ps
less 22 ps of uncertainty and the flop's setup. The gate's enable is due
earlier, at the gate's own clock, and has about the same path, so it is the
tighter end. The count ``D`` paths gain an inverter and a ``NOR2`` behind the
old logic. Every new path is long, so hold can only improve on the paths it
touches. Release 2.0's margins must stand: top setup +7.66 ps and hold +1.59 ps,
flat setup +7.3 ps and hold +0.5 ps. Their worst paths are on other ends. Any
repair uses spare buffers and inverters only.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/cpr_eco.toml`` includes the top's locked limits and names the
patched copy's design. Its ``[frozen]`` table starts from release 2.0's final
top DEF and keeps ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``. The plan held M6 to M9 and V5 to V9. Since the change crosses
the tiles on M7, the table holds M8, M9 and V7 up. Its goals are 0 cells added,
removed, resized and moved, and at most 400 rerouted nets.

Tests
~~~~~

- In the patched copy: the model's tests, the unit benches of the checker and
  of ``STATUS``, and the top-level bench with the runs of the change (a read in
  mid-traffic, at a decision edge, at a clear, during each reset alone, in the
  first access after each reset, back-to-back reads and the sum over a run).
- Sign-off's mutant draw on the ECO's configuration.
- On the ECO'd top: the equivalence checker against the patched RTL with the
  spares in (``make eq-eco``), the four-state reset run on the final netlist,
  scan shift through every chain, flat timing and clock, flat budgets, gated
  flops, SLVT share, IR drop, idle and half-load power and loop latency.
- The spare check with the taken spares: each listed by kind and group, every
  other spare still tied and unloaded, none moved or removed, and the distance
  bounds that still hold.

Stage
~~~~~

The metal-only stage is the ECO flow's default (``ECO_METAL_ONLY=1``). It runs
in three scripts on release 2.0's final top:

1. ``flow/cpr_eco/spare_map.py`` compares the patched copy's synthesized
   netlist with the base's by random simulation words (2,048 bits on every
   register output, port and block pin) and lists the ends whose function
   changed. Each must be its old function combined with one new signal by AND
   or OR, where the signal reads at most three nets of the layout. The signal
   is cut down to the fewest such nets that the simulation bits allow (here the
   ``QN`` nets of ``access_done`` and ``access_status``), and a change of
   another form stops the script with a message.
2. ``flow/cpr_eco/end_slack.tcl`` reads the setup slack of each changed end in
   the start layout, with its extracted wires.
3. ``spare_map.py`` then maps the signal and one combining gate for each end
   onto the spare kinds alone. Every network of one or two spares is
   enumerated by its truth table, with an input left on the tie net wherever
   that serves (an ``XNOR2x1`` with ``B`` tied is an inverter). The gate may sit
   on any net of the old logic whose loads lead only to changed ends, checked
   by simulation words on the layout netlist, and the end's own net wins at
   equal reach. The ends with the least slack take their spares first, each
   network from the free spares nearest to the path from its old net's driver
   to its end. A new net whose loads lie more than 52 um from its driver gets a
   ``BUFx4`` beside the driver and further buffers on a path round the blocks
   that it may not cross.
4. ``flow/cpr_eco/spares.tcl`` makes only connections: it moves each taken
   input from its tie net to its new net, connects the outputs and moves the
   changed ends' pins. The touched nets lose their wires and are routed again
   incrementally within ``ECO_ROUTING_LAYERS``, the nets that keep their wires
   first, and the router is called again while violations remain. Every
   clock net is held through the route: its wire is taken off the net, its
   shapes stand in as special wires, and after the route the net is an
   ordinary net again with the same wire. The rules are then checked once
   more. The stage fails if any cell was added, resized or moved, if a held
   wire changed or if a violation is left.
5. Fill, the final DEF, the GDS and the views follow as for release 1.2, and
   ``make eco-layers`` compares every net's wires and vias with the start
   layout, layer by layer.

The taken spares stand in ``build/cpr_eco/reports/taken_spares.tsv`` (instance,
master, group, inputs taken, output net), which the spare check reads.

Changes of the plan
~~~~~~~~~~~~~~~~~~~

Two findings of the first runs changed the plan (run ``eco-read-clear``):

- Kept on M2 to M5, the signal took nine buffers on a 428 um path by the west
  channel, and after three calls the router left 33 violations in the row
  channel between x = 115 and 124 um, where its nets needed more tracks than
  there were. It also moved 18 other nets on M6. The change therefore crosses the upper tile row on M7,
  as the top's buses do: one ``BUFx4`` beside the signal's gate in the north
  strip drives about 100 um of M7 to the row channel. M6 and M7 and the vias V5
  and V6 then change, and ``[frozen] layers`` holds M8, M9 and the vias from V7
  up, which no signal uses.
- Gates placed only by distance from the end split some networks between
  groups 30 um apart, and setup missed by 168 ps and then by 35 ps. Placed
  along the path from the old net's driver to the end, with the ends of least
  slack first, the worst end keeps 16.7 ps in the stage's own timing.

No start cell is left without loads, so nothing is tied off and no load or
power is saved or lost on old logic.
