Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who worked concrete cases through it. A
second reading of the plan added cases C1 to C4. Each row gives the failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it. Bench runs and their segments are those of the
verification plan (``+test=NAME``, segments such as ``slips_3``), and layout
runs are those recorded in ``runs/`` (such as ``tile-three-lanes``). Where
the test is not there yet, the row says so. Rows S1 to S12 come from a review
of the status counts ECO plan, by a reviewer who had no part in it, before its
RTL patch was written. Rows T1 to T4 come from a second such review of the
revised plan, in which the counts take a decision one cycle later on a gate of
their own. Rows P1 to P10 come from a review of the spare-cell plan of the
second base (specification, section Spare cells), by a reviewer who had no part
in it, before any script was written, and row P11 from its first layout. Rows RC1
to RC8 come from a review of the read-clear ECO plan of release 2.1 (status counts ECO
notes, section Read-clear ECO), by a reviewer who had no part in it and hunted faults at
mode changes and at limits. The plan went to the reviewer before any script of
the stage was written, and the scripts were written while the review ran. Rows
G1 to G10 come from a review of the closure plan of the 1.4 GHz grade
(specification, section Speed grades), by a reviewer who had no part in it and
hunted faults against the budgets of both levels. The plan went to the reviewer
after the first tile and top runs at 714.3 ps, which changed only the period,
and before any other change. Rows H1 and H2 are faults of release 3.0's control
that a test of the released block found, and no review had named. Rows K1 to
K4 come from a review of their fixes (specification, sections Search and lock,
and Settings), by a reviewer who had no part in them and read only the
requirements and the plan. The RTL change was already written when the review
began, and the plan's text was corrected after it.

=====  =====================================================  ========  =====================================================  ================================================
id     failing case                                           severity  fix                                                    test or run
=====  =====================================================  ========  =====================================================  ================================================
R1     At power-up the defaults disable the subcarrier, the   serious   An always-on sequencer holds the root gate open        ``both_resets_1`` in Verilator and in the
       root gate stays shut through the core reset and                  during the core reset and its pipeline. Disable is a   four-state simulator, default registers;
       ``out_valid`` stays unknown. A disable in mid-traffic            clear down the same pipeline that drops ``out_valid``  ``enable_1``, ``enable_2`` and ``idle_1``; the
       closes the gate first and ``out_valid`` sticks at 1.             first and closes the gate last.                        four-state reset check of ``make checks``
R2     A core reset in mid-traffic takes no valid word, so    serious   Every leaf gate's enable includes the local reset and  ``core_reset_1`` and ``core_reset_2``, both with
       valid-enabled gates stay shut and loop, pointer and              clear.                                                 a non-zero integrator; ``both_resets_1``
       checker state survive the reset.
R3     After a core reset alone the core's settings return    serious   The APB side sees a synchronized core-reset status     ``core_reset_1`` (after 5 settings writes),
       to defaults and nothing sends them again.                        and sends the whole copy again; the input port stays   ``core_reset_2`` (after 10) and
                                                                        closed until it arrives.                               ``core_reset_3``; ``apb_reset_1`` and
                                                                                                                               ``apb_reset_2``
R4     No frame marker and an enable of arbitrary timing:     serious   Span search on the data, lock after one counted span   ``search_1`` to ``search_4``, at span offsets 0,
       word 0 of a span is arbitrary and pilots are compared            at the found origin; the buffer addressing never       1, 5 and 127, each with a slip and ended by a
       with data.                                                       jumps; search again after ``miss_limit`` misses.       core reset
R5     Phase 0 needs a cosine of 512, which 10 bits encode    serious   Half-step quarter-wave table clamped at 511, the same  ``table_1`` (phase 0x0000), ``table_2`` (steps
       as -512, a half turn.                                            in the model.                                          of 0x4000) and ``table_3`` (every table entry);
                                                                                                                               RTL assertion on the broadcast
R6     The next span's turn is decided while the previous     serious   Pending and applied turns; the applied turn loads at   ``slips_1`` (spacing 1, a new turn in each of
       span's last words are still in the buffer.                       the span origin on the output side.                    four consecutive spans) and ``slips_3``; RTL
                                                                                                                               assertion on the applied turn
R7     The pilot store has no write mask, so the second APB   serious   The low word is staged and the high-word write writes  ``access_1`` writes and reads back all 256 pilot
       word of an entry overwrites the first.                           both halves.                                           words, but only 28 of its 512 accesses fall
                                                                                                                               within traffic. All 256 written during traffic
                                                                                                                               is not tested yet.
R8     One clip step of two units can leave the point         moderate  The clip clamps to the largest box inside the shell    ``slips_3`` (``radius_sq`` 32) and ``slips_4``
       outside the shell: (3,3,1,1) at a radius squared of              and fixes parity toward 0, in one stage.               (``radius_sq`` 200), with clip outliers in every
       8.                                                                                                                      lane of every tile; model unit tests; RTL
                                                                                                                               assertion on the decision norm
R9     A quarter turn negates -128, which wraps.              moderate  A negated -128 saturates to +127.                      ``slips_2`` (full scale with -128 codes) and
                                                                                                                               ``slips_3`` (-128 in every symbol under turns 3,
                                                                                                                               2 and 1)
R10    A 370 ps output delay counted from the clock pin       serious   None in the architecture. Port budgets count from the  sign-off ``sdc`` and ``clocks`` pass at the tile
       fails when the north strip is clocked 370 ps late.     as        mean clock arrival at the port registers, and the      and at the routed top (``signoff``); the flat
                                                              reported  integration notes give the insertion delay.            clock script gives 641.2 ps to the latest
                                                                                                                               register at SS and the mean arrival at the port
                                                                                                                               registers for the spine (``top-clock-closure``).
R11    The first outline leaves the top far below 62%         serious   The outline is derived from the trial synthesis at     utilization check of ``make checks-top`` and the
       utilization.                                                     70% and 62%, with channels as narrow as the tree       floorplan check in CI. The top misses 62% (21.7%
                                                                        allows.                                                at the floorplan) and the die-area goal of RTL
                                                                                                                               freeze (``rtl-freeze``); both are listed as
                                                                                                                               pending.
R12    The always-on branch leaves the tree about 450 ps      moderate  The always-on branch is delayed to match the rest.     flat clock script over every ``clk`` sink: 58.1
       ahead of the tile flops.                                                                                                ps of skew at SS and 42.9 ps at FF, the
                                                                                                                               always-on registers included; fast-corner hold passes
                                                                                                                               in sign-off and flat (``top-clock-closure``,
                                                                                                                               ``signoff``).
R13    A 10% derate of the typical SRAM view shows false      moderate  SRAM read data is registered before any logic and      sign-off slack at SS and FF from the SRAM clock
       margin at SS.                                                    SRAM paths are budgeted at 330 ps and 75 ps.           pins, with the 10% derates, passes at the routed
                                                                                                                               top (``signoff``). The SRAM figures remain
                                                                                                                               estimates.
R14    A core reset just after a performed pilot-store write  moderate  The interface document states that such a write may    control unit bench (``make unit-tests``), core
       ends with ``pslverr`` although the entry changed.                have taken effect.                                     resets at random moments of pilot-store writes,
                                                                                                                               with an entry whose write ended in ``pslverr``
                                                                                                                               left unchecked; ``access_1``; ``reset_sweep``,
                                                                                                                               with the core reset moved cycle by cycle over
                                                                                                                               40 cycles of one write.
R15    A pilot spacing counted on a wrapping span index.      moderate  Superseded by R4: pilots are spaced by words within    ``search_3`` (pilot spacing 3)
                                                                        every span.
C1     An asynchronously asserted reset reaches               serious   Each reset synchronizer is followed by two plain       control unit bench (``make unit-tests``), core
       synchronous-reset logic and the root gate at no fixed            flops, and only their output drives resets and gate    resets at random moments of settings copies and
       time to the clock, so an APB request flop can survive            enables.                                               core accesses over 6 seeds of 16 rounds, and
       the reset.                                                                                                              random start states against four-state runs;
                                                                                                                               ``reset_sweep`` moves each reset cycle by cycle
                                                                                                                               across core accesses.
C2     The enable crosses faster than a settings copy, so     serious   The APB side raises the enable that it sends only      control unit bench, an enable written right
       the clear can be released with old settings.                     with no copy due or in flight; copies apply at once    after a settings write (mutant
                                                                        while the port is closed. Release 3.0 left one case    ``enable_overtakes`` caught); the bench programs
                                                                        open, the enable held through a core reset (row H1),   all settings before each enable (``enable_2``,
                                                                        which the sequencer covers from release 3.1.           ``core_reset_3``); ``core_reset_5``
C3     The first span after lock leaves with the wrong turn   serious   Lock is declared after one complete span counted at    ``search_2`` and ``search_4`` (first lock under
       and counts as a miss.                                            the new origin, and correction starts with that span.  turns 3 and 1, spacing 8) and ``search_3`` (turn
                                                                                                                               2, spacing 3)
C4     Status polling while disabled opens the root gate and  moderate  The access handshake and the pilot store sit on the    ``idle_1`` is the workload. Idle power is 2.55%
       every leaf gate through the held clear.                          always-on branch with a gate of their own, and the     of full load by the power scripts on the final
                                                                        clear is not held while disabled.                      netlists (``top-clock-closure``).
=====  =====================================================  ========  =====================================================  ================================================

The R10 fault rests on a budget counted from the clock pin. Sign-off counts
port budgets from the mean arrival at the port registers, so the plan was left
as it was, and the chip's clock spine is given the block's insertion delay
(Saar-CPR integration notes, section Port budgets and clock arrival).

Review of the routed layout
---------------------------

A review of what had landed, after both levels were routed and signed off
once, gave findings D1 to D8. The span buffer and the top's floorplan were then
changed, and a reviewer with no part in the change worked concrete cases
through it on the placed and routed top, which gave E1 to E6. Layout runs are
the records in ``runs/`` (``top-outline``, ``tile-view-vs-flat``,
``lvs-wells-probe``, ``tile-budgets``), and the figures in the last column are
those of the layout of ``tile-budgets``.

The tile's clock pin then moved to its north edge and the tile columns were
abutted. A reviewer with no part in that change worked concrete cases through
the first version (no edge channels, the APB pins on the south edge) and
through the built top, which gave F1 to F6. F1 to F3 and F5 were faults of the
first version, which the layout of ``top-abutted`` no longer has.

=====  =====================================================  ========  =====================================================  ================================================
id     failing case                                           severity  fix                                                    test or run
=====  =====================================================  ========  =====================================================  ================================================
D1     32 buffer SRAMs hold a 1,536-bit word in 2,048 bits,   serious   24 SRAMs, three over each column, holding its two      the bench, unchanged and bit-exact; the span
       so 8 macros serve no function.                                   tiles' 192 bits on the north tile's valid; RTL         unit bench (fails with rows swapped on read and
                                                                        frozen again at 0adc83d.                               with a broken write enable); equivalence of the
                                                                                                                               synthesized top; sign-off's macros check on 25
                                                                                                                               macros
D2     The outline is 81,290 um2 against 67,951 um2 and the   serious   The top was laid out again around one SRAM row:        ``top-outline``: four layouts; the goals and
       top's starting utilization 21.7% against 62%.                    72,897 um2 at 29.4%. Both goals and the utilization    ``utilization_top`` stay in ``signoff/pending``
                                                                        stay missed after three smaller layouts overflowed
                                                                        global routing.
D3     The top misses setup by 4.05 ps through the tile's     serious   The tile's views and flat timing both read OpenROAD's  ``tile-view-vs-flat``; sign-off's slack at both
       view, where flat timing reads +3.3 ps.                           extraction of the final layouts, as sign-off does.     levels; ``make flat-timing``
                                                                        The router's own extraction gave the tile 12% more
                                                                        capacitance.
D4     The lvs ``wells`` item was listed as a fault of the    serious   The tile takes the top's tap master; the check counts  ``lvs-wells-probe``; lvs of the top's whole
       check.                                                           only the master that the top places.                   sign-off run
D5     The power ratios were measured at TT, with the SRAMs   moderate  Judged at SS on the final netlists and parasitics,     ``make power`` and ``make power-fault``
       apart, where the targets are stated at SS.                       TT kept as information; cell, clock-tree and SRAM
                                                                        power apart.
D6     The insertion delay left 8.8 ps to its limit.          moderate  The new floorplan shortens the north branches.         ``make flat-clock``: 599.7 ps at SS
D7     The SLVT share of the tile was counted on its          minor     Counted on the final databases after repair and the    ``slvt-share-tile``, ``slvt-share-top`` and
       synthesized netlist.                                             ECO, per level and over the block.                     ``slvt-share-block``
D8     CI took 43 minutes against 30.                         minor     Independent steps run side by side on at most 15       the CI run's own timing
                                                                        threads.
E1     Flat timing missed hold by 9.2 ps at SS on the upper   serious   The ECO pads the ends that miss a hold margin of       ``make flat-timing``: hold +15.3 ps at FF
       row's input registers, which the ECO's own timing                25 ps, since flat timing counts the port budget from
       read at +11.8 ps.                                                the mean arrival over both levels.
E2     The band under the SRAMs is 73% full after placement,  moderate  Partly fixed. A step after global placement puts       ``make flat-budgets``: settings at most 189 ps
       and 347 um2 of its registers (span, broadcast,                   every tile's settings copy just north of its           of 222 ps; ``make flat-timing``
       settings copies, column sums) stand in the row                   settings pins. The span, broadcast and column-sum      (``tile-budgets``)
       channel, up to 153 um from their pins.                           registers stay where the placer puts them, and flat
                                                                        timing meets every path through them.
E3     Some top-side crossings use more than the share that   moderate  The shares were derived again from the routed top:     ``make flat-budgets`` (every tile port within
       the specification gives them (broadcast 398 ps                   the broadcast and clear give the top 55%, the error    its share), ``make flat-fault``, the tile's
       against 296 ps), so a tile re-closed to its full                 sum and rotated valid 70%, the scan inputs 60%.        whole sign-off run at its new constraints
       shares would fail.                                               ``make flat-budgets`` holds the top's use of every     (``tile-budgets``)
                                                                        tile port to the tile's own constraints.
E4     The flat clock script counted 65 SRAM clock pins,      moderate  It checks that every SRAM has all of its clock pins    ``make flat-clock`` and ``make flat-fault``
       where the design has 49, and stopped.                            on ``clk``.
E5     The utilization counts blocked channels as free        minor     None: the rule counts the area left to the top's       the specification, section Floorplan
       area: the synthesized cells fill 36.1% of the area               cells. The specification gives both figures.
       that can take cells.
E6     The integration notes and the specification's strip    minor     Both documents rewritten from the final layout.        none
       table describe the old layout.
F1     With the tile columns abutted and the APB pins on the  serious   The west channel of 3.024 um stays for the trunk,      ``top-abutted``: global route 3,893 tracks over,
       south edge west of column 0, global routing ended                the APB and reset wires and the sequencer, with the    router DRC 0
       32,409 tracks over: the APB wires and column 0's                 corner pins on the west edge as before. Only the
       input words crowded the south strip, and the row                 column channels and the east channel go.
       channel ran 17,185 tracks over.
F2     Without the west channel, four M5 supply straps were   serious   Same fix: the straps stand in the west channel         sign-off's ``grid``, ``drc`` and ``lvs`` at
       stretched across tile 0 and touched its pins                     again.                                                 the top (``release-1.1``)
       ``in_data[0]`` and ``out_rot_data[0..2]``.
F3     The floorplan check still wanted the APB pins on the   moderate  Same fix: the APB pins are on the west edge again.     ``make check-floorplan``
       west edge, where the first version put them south. 
F4     The tile's clock path is about 26 ps longer than the   moderate  None needed: the new tile's own run reads 217 ps to    ``make flat-clock``: insertion 625.8 ps, skew
       one that ``CPR_TILE_INTERNAL_LATENCY`` was last                  its latest register, so 216 ps fits it, and the        67.1 ps at SS (``release-1.1``)
       checked on, and the upper tile's pin comes 14 ps                 routed top reads 625.8 ps at SS against 650. The
       after the lower one's. The projection gave 649 ps                14 ps between the rows stays inside the skew.
       of insertion delay against 650.
F5     The first trunk buffer was placed inside tile 0 and    minor     Same fix as F1: the trunk climbs the west channel      the placed top (``top-abutted``)
       legalized 12 um away.                                            again.
F6     The specification and the integration notes still      minor     Both rewritten from the abutted layout.                none
       described the old channels and clock pin.
S1     Rewiring ``acc_rdata[31:16]`` leaves 37 start cells    serious   The stage removes them and lists every removed start   ``signoff run signoff/cpr_eco.toml``, check
       (16 AO32 and 21 repair buffers) without loads, and               cell by name; ``[frozen]`` excepts exactly those, the  ``frozen`` (``eco-status-counts``)
       ``[frozen]`` placement counts a removed cell. All                new flops, the new gate and its leaf buffer. Fill is
       free sites are fill, so fill must go before                      taken out for the stage and put back wherever no new
       placement.                                                       cell stands.
S2     The base flow's routed repair resizes cells and lets   moderate  Every start cell is ``dont_touch`` during repair and   ``frozen`` figures ``cells_resized`` and
       resized cells move, which would change start cells.              locked for the legalizer; cell moves are off. The      ``cells_moved``, goals of 0
                                                                        first run with moves on moved 15 start cells.
S3     The plan named a section of targets that did not       moderate  Section Targets of the ECO plan derives each bound     goals of ``signoff/cpr_eco.toml``
       exist, so no goal could be written.                              from the cone.
S4     The router also moves neighbours, so a bound on        moderate  The bound on ``nets_rerouted`` allows about four       ``frozen`` figure ``nets_rerouted``
       rerouted nets taken from the cone's own nets fails.              neighbours for each changed net.
S5     All 16 counts on one leaf of ``u_gate_fsm`` would      moderate  Superseded: the counts are on a new gate with its own  flat clock arrival and hold at FF
       take it from 3 or 4 sinks to 20 and move its sinks'              leaf buffer (``make eco-checks``); ``status_wait``
       arrival, against +3.9 ps of hold.                                adds one flop to the leaf of ``store_read_done``.
S6     The scan insertion point and scan enable were not      minor     The new flops go into a chain ahead of a flop of the   scan shift through every chain of the ECO'd top
       fixed; a cross-leaf insertion adds shift hold paths.             same tree and take that flop's scan enable net.        (``make eco-checks``)
S7     Register names are escaped in the database and not in  minor     The stage looks up both forms and stops on any cut     the stage log; ``equiv`` and ``make eq-eco``
       the netlist, so a plain lookup fails and may leave a             point that it cannot find. Support is compared with
       cut open.                                                        release 1.1's synthesized netlist.
S8     The checker unit bench counts for neither sign-off's   moderate  The unit bench runs in ``make eco-unit-tests`` and     ``tests/checker`` (14 hand mutants caught);
       bench nor its mutants, and the top bench has its                 catches 14 hand mutants, saturation and the            sign-off ``mutants`` of ``cpr_eco``
       twelve runs, so a saturation or clear-priority mutant            clear-over-increment among them. A survivor of
       can survive.                                                     sign-off's draw survived: bit 2 of the slip count's
                                                                        increment stuck at 0. ``slips_1`` now counts six
                                                                        slips and catches it (``release-1.2``).
S9     The edge at which a read samples was ambiguous by one  minor     The interface states it by signals, and a read at a    checker unit bench, ``read meets a change``
       cycle.                                                           span decision is held one cycle.
S10    "When the miss count reaches ``miss_limit``" reads as  minor     The plan says ``miss_limit`` 0 never loses lock.       model test and the checker unit bench
       a loss at the first miss when ``miss_limit`` is 0.                                                                      (``miss limits``)
S11    ``signoff/cpr_eco.toml`` cannot include                moderate  It repeats them, with the ECO's files, and has its     ``signoff validate``, the whole run of
       ``signoff/cpr.toml``, so modes, bumps, macros, scan              own pending row for the die area.                      ``cpr_eco``
       and crossings must be repeated.
S12    The first access after a core reset ends with          minor     The bench reads ``STATUS`` until an access is served   ``core_reset`` and ``search``; ``apb_reset_2``
       ``pslverr``, so it never shows the counts, and after             and expects 0; after an APB reset the interface
       an APB reset the counts read 0 only through the                  states the cause.
       disable.
T1     The new gate took its clock from its neighbour's       serious   The stage takes the branch of a gate within 40 um      ``make eco-checks`` (flat clock), sign-off's
       branch, a chain of delay buffers that balances that              whose own flops launch with the most setup slack,      ``slack`` of ``cpr_eco``
       gate's flops, or stood at its flops with a long                  above the tile outputs' rows, and places the new gate
       clock wire; the first built version clocked the                  beside it.
       counts at 638.9 ps against 650.
T2     ``[frozen]`` had no exceptions, so it failed on 40     serious   The exceptions list every removed start cell, the new  ``signoff run signoff/cpr_eco.toml``, check
       removed cells and 23 new clock tree cells.                       flops, the gate and its leaf buffer by name.           ``frozen``
T3     Two held buffers in the west channel moved by one      serious   The stage puts every moved start cell back after each  ``frozen`` figure ``cells_moved``, goal of 0
       site, inside the stage, although held.                           legalizing, and says so in its log.
T4     Releasing the hold set the taps' fixed status to       moderate  Each start cell gets its own status back.              the ECO's final DEF: 6,049 taps FIXED, as in
       placed, so the hand-off DEF had unfixed taps.                                                                           release 1.1
P1     A spare gate with its enable tied low passes no clock  serious   The gate's enable is tied high, so its flops are       ``second-base``: the balance's delay cells and
       in function mode. Its flops have no arrival, the                 clocked, timed and balanced as every other flop, and   sign-off's ``equiv``, ``slack`` and ``clocks``;
       clock balance reads them at 0 ps and pads each such              load a constant. Equivalence also left 20 of the       ``make flat-clock`` over every ``clk`` sink,
       gate with its limit of 40 delay cells, and with the              tile's 28 spare flops undecided with the gate shut.    spares included
       gate opened by an ECO or in shift they come hundreds
       of ps late.
P2     The plan made the spare gate LVT, which has no         serious   The spare gate is the design's own gate cell,          ``make scan-shift-tile``, ``scan-shift-top``,
       simulation model, so scan shift, power and the reset             ``ICGx1_ASAP7_75t_R``.                                 ``power`` and ``reset-4state-final`` on the
       run on the final netlists would not build.                                                                              layouts with spares
P3     The four-state reset run simulates the synthesized     moderate  A run on both final netlists is added.                 ``make reset-4state-final``
       netlists, which hold no spare.
P4     A chain that ends on a spare flop whose gate is shut   minor     Superseded by P1: the spare flops load a constant on   ``make reset-4state-final``
       drives an unknown scan output in function mode.                  every edge.
P5     Release 1.2's held read needs a flop that runs while   moderate  A seventh flop group beside the checker takes ``clk``  ``make spares-top`` (group table with clocks)
       the subcarrier is disabled, and every spare gate at              ahead of the root gate, on the always-on branch. The
       the checker hung below the root gate.                            check lists each group's clock.
P6     An ECO that moves a spare flop's output to a new net   minor     The plan adds new loads to the net that the output     the specification, section Spare cells; ``make
       breaks the chain through it.                                     already drives.                                        scan-shift-top`` after any such ECO
P7     The plan's counts and bounds did not follow from its   minor     The core is cut into equal cells, rounded in number;   ``make spares-tile`` and ``spares-top``
       rule, and a 25 um grid over a 300.24 um core leaves a            the counts and the bound, each cell's diagonal, come   (distance figures); ``make spares-fault``
       sliver column.                                                   from the built layouts.
P8     The nearest free site to a square's middle can fall    minor     Placement blockages are cut out of the rows before a   ``second-base``: global route of the top
       in an SRAM pin strip, where routing once overflowed.             site is chosen.
P9     The plan put the clock load of a spare gate at 0.5     minor     The power section states that a flop group toggles     ``make power``; ``second-base``
       fF, where its clock pin alone is over 2 fF.                      its gate and four clock pins on every cycle; the run
                                                                        record gives the spares' share.
P10    An incremental route also moves neighbouring wires,    minor     The plan says so and names the held-net method where   the specification, section Spare cells
       so other wires are not simply kept.                              masks must stay.
P11    Placed at the middle of their grid cells and along     serious   Each group takes the least filled free site of its     ``second-base``: eight layouts, global-route
       the checker in the row channel, the top's spare                  cell or slice, the checker's groups in the row         overflow and sign-off's slack of each
       groups crowded the channel beside the checker and the            channel or the band, whichever is less filled, and
       root gate. The root gate's enable path missed setup              the flop grid keeps the row channel in one row.
       by 68 ps and spares became the tree's latest sinks.
RC1    Kept below M6, the read-clear signal runs 428 um by    serious   The signal crosses the upper tile row on M7 from a     ``eco-read-clear``: the stage's timing and
       the west channel through about 11 buffers, and a                 BUFx4 beside its gate, as the top's own buses do. M6,  sign-off's slack of the ECO'd top
       timing estimate with the start layout's wires missed             M7, V5 and V6 change, and M8, M9 and the vias from V7
       setup at SS by 246 ps at the counts' gate enable and             up are held. A run kept on M2 to M5 also left 33
       by 167 to 220 ps at the counts.                                  router violations.
RC2    The plan's held-net method makes nets special before   serious   No net is left special. Only connections change, the   sign-off's ``frozen`` on the ECO'd top; ``make
       the route. Left special in the final DEF, each of the            touched nets are routed again, and the frozen check    eco-layers``; ``eco-clock-hold``
       8,142 nets with wires on M6 to M9 reads as changed in            holds M8, M9 and V7 up, which carry no signal wire.
       the frozen check, and the rerouted-net goal is blown             From release 3.0 the clock nets are special during
       twenty times over.                                               the route only, and get their own wires back after.
RC3    The plan counted nine nets on M3 and nine on M5 in     minor     The figure is corrected in the run record. The change  ``eco-read-clear``
       the west channel beside the upper row; the start DEF             no longer uses the channel (RC1).
       has 54 to 58 on M3 and 51 to 57 on M5.
RC4    A patch of the RTL alone fails release 2.0's checker   moderate  The patch also carries the model, the case generator   ``make eco-test``, ``make eco-unit-tests``
       bench (cumulative counts in its reference, mutant                and cases, the top bench and the unit benches of the
       texts) and the top bench's STATUS samples.                       checker and of STATUS.
RC5    Frequent STATUS polls keep the counts small, so        moderate  Directed runs: 255 events and more between reads, a    unit benches of the checker and of STATUS in the
       saturation and a reset with non-zero counts are never            core reset with non-zero counts, pilot-store accesses  patched copy; sign-off's mutant draw on the
       reached, a mutant that clears on every access passes,            between events; the four-state run is listed as blind  ECO's configuration
       and the four-state run on the ECO netlist passes with            to the new signal.
       the new signal floating.
RC6    The plan's counts: 18 NOR functions, not 19; a group   minor     The spares and nets are counted from the stage's       ``make spares-eco``; sign-off's ``frozen``
       gives at most two bits with the signal in one                    result: 37 spares of 7 logic groups (21, 22 and 69     figures
       polarity; about 85 changed nets by its own rule.                 to 73), 63 touched nets, 111 rerouted against a
                                                                        goal of 400.
RC7    The plan said the registers that share the counts'     minor     Harmless, because the gate is open at that edge        equivalence of the ECO'd top with the patched
       gate never load at a read edge after a decision; a               anyway; the sentence is corrected.                     RTL (``make eq-eco``)
       read edge can be the decision edge itself.
RC8    The top's equivalence hints are left out because the   minor     Partly fixed in release 3.0: the tile is declared as   ``make eq-top``, ``make eq-top-fault``; ``make
       tile is not defined in the synthesis stages, so a                a box in each stage, the top's proof reads its hints   eq-eco`` in release 2.1
       one-bit fault ended as inconclusive after 670 s                  (5 to 8 s), and a one-bit fault ends as not
       instead of not equivalent.                                       equivalent in 24 s. A fault in the slip count's carry
                                                                        into bit 7 still ends with no answer after 1,227 s,
                                                                        so it fails the target without a verdict.
G1     The plan's fallback for the column sums, a cut of the  serious   Dropped. The column sums are closed in the top, and    sign-off's ``slack`` of ``cpr_1400``; ``make
       tile's out_err share from 30% to 25%, leaves +13.7 ps            the tile's share of ``out_err`` stays at 30%.          flat-timing flat-budgets GRADE=1400``
       in the tile, so repair changes nothing and the top's
       -18.7 ps path stays as it is.
G2     The column-sum misses end through hold buffers of 34   moderate  The plan reads them as the hold padding that the       sign-off's ``slack`` of ``cpr_1400`` (setup at
       to 44 ps on the column register's D pin, which the               lower tile's path asks for. Hold at FF into the        SS, hold at FF); ``make flat-timing GRADE=1400``
       lower tile's hold asks for; faster logic shortens                column registers is read with every change.
       both tiles' paths.
G3     At 714.3 ps the top's use of ``in_cos`` (395.2 ps) is  moderate  The broadcast's split moves to 57% for the top and     ``make flat-budgets GRADE=1400`` and
       2.3 ps over its 55% share (392.9 ps), so ``make flat-            43% for the tile, in the tile's constraints, its       ``GRADE=1350``; sign-off's ``slack`` of
       budgets`` fails at the grade.                                    configuration and the specification.                   ``cpr_tile_1400``
G4     The tile's list of misses leaves out 26 settings port  moderate  Listed in the plan. The tile rebuilt at 714.3 ps       sign-off's ``slack`` of ``cpr_tile_1400``
       paths (``in_inv_scale`` -5.0 ps, ``in_clip_max`` -3.4            closes them with the rest.
       ps) and three stages.
G5     Release 2.0's tile view fails the top's minimum        minor     Listed; the top is judged only with the views of the   sign-off's ``slack`` of ``cpr_1400``
       period check at 714.3 ps on all 16 tile clock pins               tile rebuilt at 714.3 ps.                              (``min_period``)
       (725.3 ps).
G6     No check holds the top's hold at FF to release 2.0's   moderate  A goal of +1.59 ps of hold in the top's two            sign-off's ``goals`` of ``cpr`` and
       +1.59 ps or flat hold to +0.5 ps: every check passes             configurations, and a floor of +0.5 ps in flat         ``cpr_1400``; ``make flat-timing``
       at +0.1 ps.                                                      timing.
G7     ``make power`` measures at 740.7 ps whatever the       moderate  The power runs take the grade's period, for the bench  ``make power GRADE=1400`` and ``GRADE=1350``
       grade, so the 1.4 GHz ratios are never measured.                 and for the analysis.
G8     ``make signoff`` runs neither 1.4 GHz configuration,   serious   ``make signoff`` runs all four configurations and our  ``make signoff``
       and our own scripts at one grade only.                           period-dependent scripts at both grades.
G9     ``make flat-fault`` expects a share of 74.1 ps, so it  minor     The expected share is derived from the grade's         ``make flat-fault GRADE=1400`` and
       fails on a good layout at 714.3 ps.                              period.                                                ``GRADE=1350``
G10    The plan's leakage figures have no source, and its     minor     The figures are left to the power check; the run is    ``make power``;
       run ``grade-1400`` has no record.                                recorded.                                              ``runs/2026-12-25-grade-1400.rst``
H1     Release 3.0: a core reset alone with the subcarrier    serious   The sequencer starts an enable from IDLE only with a   ``core_reset_4`` and ``core_reset_5`` (words
       enabled restarts the loop with init_freq 0. The APB              settings copy taken since the core reset               turned from word 4 on after the reset), at three
       side holds the enable through the reset, the                     (settings_valid), so the clear uses the programmed     lanes and one lane a tile and both grades'
       sequencer wakes at once, and the clear loads the                 init_freq. Assertion wake_after_settings.              periods (``make lanes``); control unit bench
       integrator from the reset-value settings before the                                                                     (mutant ``wake_before_settings``); both runs
       re-sent copy arrives.                                                                                                   fail on release 3.0's RTL
H2     Release 3.0: a pilot table written after CTRL.enable   serious   A store write to entry 0 makes the checker read it     ``pilots_1`` to ``pilots_4`` (in the ``access``
       is never searched, because the checker reads entry 0             again; in SEARCH the search compares with the new      run), at three lanes and one lane a tile and
       only on a clear and on entering SEARCH, so STATUS                entry from the third clk edge after the write.         both grades' periods (``make lanes``); checker
       stays 0.                                                                                                                unit bench (mutant
                                                                                                                               ``no_refetch_after_zero_write``); ``pilots_1``,
                                                                                                                               ``pilots_2`` and ``pilots_4`` fail on release
                                                                                                                               3.0's RTL
K1     A write to entry 0 that meets the clear of an enable   moderate  The specification states that no entry-0 read is made  checker unit bench, an entry-0 write swept over
       has no stated outcome, and the new interface row                 during a clear or a core reset, and that a read asked  every cycle of a clear
       promises the new entry from the third edge while the             for then comes in the first cycle after it, so the
       checker is still in the clear.                                   entry written during the enable sequence is the one
                                                                        searched for. The RTL already did so.
K2     An entry-0 write while the subcarrier is disabled      minor     Stated: the reads run on the always-on branch with     checker unit bench, an entry-0 write with the
       either opens the root gate for the read, against the             the store, so the root gate stays shut, and the        core clock stopped and a clear after it
       idle rule, or is skipped; neither is stated.                     enable's clear reads the entry again anyway.
K3     The interface's 64-cycle bound on the port opening     moderate  The interface's Resets table gives the bound after     control unit bench (port open within 64 clk
       has no clause for a core reset with the enable held,             such a reset, at most one pclk cycle and 17 clk        cycles of the copy's arrival); ``core_reset_5``
       which delays the port past it.                                   cycles after INFO.core_in_reset falls, and INFO bit 2  polls INFO until the port is open
                                                                        reads 0 until the port opens.
K4     The plan claims the loop restarts from the programmed  minor     Stated in the specification and the interface:         none beyond the text; no bench case writes
       init_freq, but a LOOP_FREQ written after the copy                init_freq reaches the integrator only at a clear. The  LOOP_FREQ between the copy and the clear
       that the clear used reaches the integrator only at               reviewer's other points (only a rising enable waits
       the next clear.                                                  for copies, the APB registers keep the settings
                                                                        through a core reset, a duplicated rule, the 3.0
                                                                        rationale) were corrected in the text.
=====  =====================================================  ========  =====================================================  ================================================
