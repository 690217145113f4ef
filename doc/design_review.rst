Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who worked concrete cases through it. A
second reading of the plan added cases C1 to C4. Each row gives the failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it. Runs are those of the verification plan
(``+test=NAME``).

=====  =====================================================  ========  =====================================================  ==========================================
id     failing case                                           severity  fix                                                    test or run
=====  =====================================================  ========  =====================================================  ==========================================
R1     At power-up the defaults disable the subcarrier, the   serious   An always-on sequencer holds the root gate open        ``both_resets`` (four-state, default
       root gate stays shut through the core reset and                  during the core reset and its pipeline. Disable is a   registers), ``enable``, ``idle``
       ``out_valid`` stays unknown. A disable in mid-traffic            clear down the same pipeline that drops ``out_valid``
       closes the gate first and ``out_valid`` sticks at 1.             first and closes the gate last.
R2     A core reset in mid-traffic takes no valid word, so    serious   Every leaf gate's enable includes the local reset      ``core_reset`` with a non-zero integrator;
       valid-enabled gates stay shut and loop, pointer and              and clear.                                             ``both_resets``
       checker state survive the reset.
R3     After a core reset alone the core's settings return    serious   The APB side sees a synchronized core-reset status     ``core_reset`` after an odd and an even
       to defaults and nothing sends them again.                        and sends the whole copy again; the input port stays   number of settings writes; ``apb_reset``
                                                                        closed until it arrives.
R4     No frame marker and an enable of arbitrary timing:     serious   Span search on the data, lock after one counted span   ``search`` at offsets 0, 1, 5 and 127
       word 0 of a span is arbitrary and pilots are compared            at the found origin; the buffer addressing never
       with data.                                                       jumps; search again after ``miss_limit`` misses.
R5     Phase 0 needs a cosine of 512, which 10 bits encode    serious   Half-step quarter-wave table clamped at 511, the same  ``table``; RTL assertion on the broadcast
       as -512, a half turn.                                            in the model.
R6     The next span's turn is decided while the previous     serious   Pending and applied turns; the applied turn loads at   ``slips`` with spacing 1 and a change of
       span's last words are still in the buffer.                       the span origin on the output side.                    turn between spans; RTL assertion
R7     The pilot store has no write mask, so the second APB   serious   The low word is staged and the high-word write writes  ``access`` (all 256 words written during
       word of an entry overwrites the first.                           both halves.                                           traffic and read back)
R8     One clip step of two units can leave the point         moderate  The clip clamps to the largest box inside the shell    model unit tests; RTL assertion on the
       outside the shell: (3,3,1,1) at a radius squared of 8.           and fixes parity toward 0, in one stage.               decision norm; every run
R9     A quarter turn negates -128, which wraps.              moderate  A negated -128 saturates to +127.                      ``slips`` with full-scale symbols
R10    A 370 ps output delay counted from the clock pin       serious   None in the architecture. Port budgets count from the  signoff ``sdc`` and ``clocks``; the flat
       fails when the north strip is clocked 370 ps late.     as        mean clock arrival at the port registers, and the      insertion-delay script
                                                              reported  integration notes give the insertion delay.
R11    The first outline leaves the top far below 62%         serious   The outline is derived from the trial synthesis at     floorplan check in CI; die-area goal at
       utilization.                                                     70% and 62%, with channels as narrow as the tree       RTL freeze
                                                                        allows.
R12    The always-on branch leaves the tree about 450 ps      moderate  The always-on branch is delayed to match the rest.     flat skew script; fast-corner hold
       ahead of the tile flops.
R13    A 10% derate of the typical SRAM view shows false      moderate  SRAM read data is registered before any logic and      slow and fast corner timing from the SRAM
       margin at SS.                                                    SRAM paths are budgeted at 330 ps and 75 ps.           clock pins, marked as estimates
R14    A core reset just after a performed pilot-store write  moderate  The interface document states that such a write       ``access``; control unit test moving the
       ends with ``pslverr`` although the entry changed.                may have taken effect.                                 reset across one write
R15    A pilot spacing counted on a wrapping span index.      moderate  Superseded by R4: pilots are spaced by words within    ``search`` with a spacing of 3
                                                                        every span.
C1     An asynchronously asserted reset reaches synchronous-  serious   Each reset synchronizer is followed by two plain       control unit test with the reset edge
       reset logic and the root gate at no fixed time to the            flops, and only their output drives resets and gate    moved across every cycle of an access
       clock, so an APB request flop can survive the reset.             enables.
C2     The enable crosses faster than a settings copy, so     serious   The APB side changes the enable that it sends only     ``core_reset`` and ``enable`` program all
       the clear can be released with old settings.                     with no copy due or in flight; copies apply at once    settings just before enabling; control
                                                                        while the port is closed.                              unit test
C3     The first span after lock leaves with the wrong turn   serious   Lock is declared after one complete span counted at    ``search`` with a non-zero turn and
       and counts as a miss.                                            the new origin, and correction starts with that span.  spacing 8
C4     Status polling while disabled opens the root gate and  moderate  The access handshake and the pilot store sit on the    ``idle`` power against the 15% target
       every leaf gate through the held clear.                          always-on branch with a gate of their own, and the
                                                                        clear is not held while disabled.
=====  =====================================================  ========  =====================================================  ==========================================

The R10 fault rests on a budget counted from the clock pin. Sign-off counts
port budgets from the mean arrival at the port registers, so the plan was left
as it was, and the chip's clock spine is given the block's insertion delay.
