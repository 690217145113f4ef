Saar-CPR interface
==================

Saar-CPR removes the common carrier phase from one subcarrier of a coherent
optical receiver and corrects quarter-turn cycle slips. It takes 48
dual-polarization symbols per cycle from the equalizer on the south edge and
hands them, in the same format, to the FEC demapper on the north edge. It is
configured over APB3 on its own clock. The figures below are for the planned
size, ``LANES = 3`` in ``cpr_pkg`` (the specification's Sizing section gives the
choice).

Ports
-----

============  =====  =======  =======  ===========================================
port          dir    width    clock    meaning
============  =====  =======  =======  ===========================================
clk           in     1                 core clock, 1.35 GHz
rst_n         in     1        async    core reset, asserted low
in_valid      in     1        clk      ``in_data`` holds a word
in_data       in     1,536    clk      48 symbols, symbol s in bits 32s+31..32s
out_valid     out    1        clk      ``out_data`` holds a word
out_data      out    1,536    clk      same layout as ``in_data``
pclk          in     1                 APB clock, 200 MHz, asynchronous to ``clk``
presetn       in     1        async    APB reset, asserted low
paddr         in     12       pclk     byte address
psel          in     1        pclk     APB3
penable       in     1        pclk     APB3
pwrite        in     1        pclk     APB3
pwdata        in     32       pclk     APB3
prdata        out    32       pclk     APB3
pready        out    1        pclk     APB3, low while an access waits for the core
pslverr       out    1        pclk     APB3, see the register map
scan_en       in     1                 scan shift enable, 0 in functional mode
scan_in       in     25       both     chain inputs, see Test
scan_out      out    25       both     chain outputs
============  =====  =======  =======  ===========================================

A symbol is four 8-bit two's complement coordinates, XI in bits 31..24, then
XQ, YI and YQ in bits 7..0. Symbol s belongs to tile s / 3 and lane s mod 3.

The stream is valid-only. There is no backpressure and no frame marker. A word
is taken on every rising ``clk`` edge with ``in_valid`` high while the input
port is open. Words offered while the port is closed are dropped. The port is
closed while the core is in reset, while the subcarrier is disabled, during the
enable and disable sequences, and until the first settings copy after a core
reset has arrived.

Data path
---------

Every taken word leaves exactly once, in order, with the same valid pattern as
it came in. Word j (counted from the first word after a clear) is on
``out_data`` in the eighth cycle after the cycle in which word j + 127 was on
``in_data``, so at full rate a word leaves 135 cycles after it came in. The
first 127 words after a clear fill the span
buffer and nothing leaves until word 127 is taken. Words that are in the block
when a reset, a disable or a clear occurs are lost.

Each output symbol is the input symbol rotated by the negative of the carrier
phase estimate, rounded and saturated to 8 bits, then rotated by the applied
quarter turn. The exact arithmetic is given in the specification and in the
reference model.

Register map
------------

All registers are 32 bits. Reserved bits read 0 and ignore writes. Local
registers answer with no wait state. Core resources (``STATUS`` and the pilot
store) are served through a handshake to the core clock and hold ``pready``
low for about 3 to 5 ``pclk`` cycles. An access to them waits longer while a
settings copy is in flight, and a pilot-store access also while the pilot
checker is reading the store (at most 112 core cycles in a span). The longest
wait, ``pready`` low for 30 ``pclk`` cycles, is a pilot-store access behind
one copy in flight and another due, while the checker reads the store at every
word at full rate. A ``STATUS`` access waits at most 14 ``pclk`` cycles. Writes to
``STATUS`` and of a pilot low word are local, and a ``STATUS`` write changes
nothing.

==========  =========  ======  ============================================  ============
address     name       access  fields                                        reset
==========  =========  ======  ============================================  ============
0x000       CTRL       RW      [0] enable of the subcarrier                  0x00000000
0x004       STATUS     RO      [0] locked, [2:1] pending quarter turn,       core
                               [15:8] best pilot count of the last span,
                               [23:16] slips, [31:24] lock losses, both
                               since the last read, which clears them
0x008       INFO       RO      [0] core in reset, [1] settings copy due or   local
                               in flight (after a settings write or an APB
                               reset, and while [0] is 1, until the core's
                               acknowledge has returned to 0), [2] input
                               port open, [15:8] LANES
0x010       LOOP_GAIN  RW      [4:0] kp_shift, [12:8] ki_shift               0x00001006
0x014       LOOP_FREQ  RW      [23:0] init_freq, two's complement            0x00000000
0x018       SLICER     RW      [7:0] inv_scale, [25:16] radius_sq            0x00200040
0x01C       CHECKER    RW      [6:0] pilot_spacing, [15:8] lock_threshold,   0x00041008
                               [19:16] miss_limit
0x400-7FF   PILOT      RW      entry k at 0x400 + 8k: low word at +0         not reset
                               (pilot of symbol 0), high word at +4
                               (pilot of symbol 1)
==========  =========  ======  ============================================  ============

Any other address, including one whose two low bits are not 0, ends with
``pslverr`` high, reads 0 and writes nothing.
An access to ``STATUS`` or the pilot store while ``INFO.core_in_reset`` is 1,
or one that the core reset interrupts, ends with ``pslverr`` high and reads 0.
A pilot low-word write is the exception, because it only loads the staging
register. ``pslverr`` is low otherwise.

Status counts
~~~~~~~~~~~~~

``STATUS.slips`` counts the span decisions in LOCKED that change the pending
turn, and ``STATUS.lock_losses`` the returns from LOCKED to SEARCH (see the
specification, section Search and lock). Entering LOCKED from TEST is not a
slip, and a clear that ends LOCKED is not a lock loss.

Both counts hold the events since the last ``STATUS`` read. The read clears
both at the ``clk`` edge at which it samples them, so every event is returned
by exactly one read, and the counts that the reads return add up to the events
as long as no count reaches 255 between two reads. Each count saturates at 255
and starts from 0 again after the read that returns it. Software that needs the
totals adds up what it reads. Only a ``STATUS`` read that reaches the core
clears the counts. Reads of other registers, writes to ``STATUS`` and
pilot-store accesses leave them as they are.

A clear, and so the core reset and a disable of the subcarrier, sets both
counts to 0, and events that no read has returned are lost with it. An APB
reset alone clears them only through the disable that its defaults cause,
which is over before the first ``STATUS`` read after the reset is served.

A ``STATUS`` read returns every field as it stood after the same span
decision. The counts take a decision one ``clk`` cycle after the other fields,
and a read that reaches the core in the cycle of a decision waits that cycle,
so a read never samples the counts at the edge where they take a decision.

Pilot entries
~~~~~~~~~~~~~

Entry k holds the two known pilots of span word k as lattice points, each as
four 8-bit two's complement coordinates in the symbol layout (XI in bits
31..24). The pilot of symbol 0 is the low word, that of symbol 1 the high
word. The pilot store has no write mask, so a write of the low word only loads
a staging register, and a write of the high word writes the staging register
and ``pwdata`` into the entry together. Software must therefore write the low
word first and then the high word of the same entry. Writing a high word
without a new low word writes the last staged low word, whatever entry it was
meant for. Reads of either word read the entry and leave the staging register
alone. The pilot store is not reset. The staging register is cleared by
``presetn`` and keeps its value through a core reset.

Settings
~~~~~~~~

``LOOP_GAIN``, ``LOOP_FREQ``, ``SLICER`` and ``CHECKER`` are the settings. A
write to any of them starts a copy of all settings to the core; writes that
arrive while a copy is in flight are taken by the next copy. A copy takes
effect in the core at once while the input port is closed, and otherwise at the
next span boundary, when a word is written at the span origin (see the
specification). A new copy that arrives before the previous one took effect
replaces it. The APB side sends the whole copy again after each core reset and
after its own reset. The core takes a copy at most 6 ``pclk`` cycles after the
write that starts it completes, and at most 2 ``pclk`` cycles after
``INFO.core_in_reset`` falls.

``CTRL.enable`` reaches the core only after every settings write before it has
been acknowledged by the core, so that all settings written before an enable
apply from the first word. After a core reset with ``CTRL.enable`` at 1 the core
starts the enable sequence only once the copy sent after the reset has arrived,
so the loop restarts from the ``init_freq`` of that copy. ``init_freq`` reaches
the loop only at a clear (an enable, or the restart after a core reset), so a
``LOOP_FREQ`` written while the subcarrier runs applies from the next one.

Where requests meet
-------------------

Each place where two requests can meet on one register, handshake or memory
is listed below, with its outcome and the testbench run that shows it
(Saar-CPR verification plan, section Runs). Words offered at the input port
follow the rules of the sections above and are not repeated here.

==========================================  ========================================================  =========================
case                                        outcome                                                   bench run
==========================================  ========================================================  =========================
settings write while a copy is in flight    The copy in flight keeps its values. The write goes with  ``access`` (``access_1``)
                                            the next copy, which is sent once the first has been
                                            acknowledged.
one register written twice during a copy    The later value wins, in the register and in the core.    ``enable``
copy taken while an earlier copy waits      The later copy replaces the earlier one, which never      ``copy_sweep``,
                                            takes effect.                                             ``access`` (``access_1``)
copy taken in the cycle of a span boundary  The copy takes effect at the following boundary. A copy   ``copy_sweep``
                                            that was already waiting takes effect at this one.
enable written while a copy is due          The enable waits until the copy has been acknowledged,    ``enable``
                                            so every setting written before it applies from the
                                            first word.
enable cleared while a copy is in flight    The disable does not wait for the copy. ``out_valid`` is  ``enable`` (``enable_1``)
                                            low within 24 ``clk`` cycles of the write.
settings write after the enable that        The copy takes effect at once. Whether its ``init_freq``  none, since the outcome
arrives before the port opens               becomes the loop's start value is free.                   is free
core access while a copy is due             ``STATUS`` and pilot-store accesses wait with ``pready``  ``enable``, ``apb_reset``
                                            low until the copy has been acknowledged.
APB and checker access the store at once    The checker wins. The APB access waits with ``pready``    ``access`` (``access_2``)
                                            low for the first cycle without a checker read.
APB write to an entry the checker reads     The order is free. The checker reads either the old or    ``access`` (``access_2``)
                                            the new entry for that pilot word, never a mix.
APB write to entry 0                        The checker reads entry 0 again after the write. In       ``access``, ``pilots``
                                            SEARCH it compares with the new entry from the third
                                            ``clk`` edge after the store is written, and with the
                                            held one before. A write during a clear or the enable
                                            sequence is read once the clear ends. A write while
                                            the subcarrier is off is read on the ungated clock,
                                            and the root gate stays shut.
two pilot-store accesses back to back       The second waits until the handshake of the first has     ``idle``, ``access``
                                            returned to idle. A read after a write returns the new
                                            entry.
core access while the subcarrier is off     Served as usual, because the handshake and the pilot      ``idle``
                                            store run on the ungated clock. ``STATUS`` reads 0.
``STATUS`` read during the enable           Reads 0, because the enable starts with a clear.          ``enable``
``STATUS`` read during the disable          The order is free. A read that samples before the         ``slips``, ``reads``
                                            disable returns the value from before it and clears the   (``reads_2``)
                                            counts. One that crosses the disable returns that value
                                            or 0, and a read once the disable is over returns 0.
``STATUS`` read at a span decision          A read that samples before the decision returns every     ``reads``, checker unit
                                            field from before it, and the decision's events go to     bench (``read meets a
                                            the next read. One that reaches the core in the cycle of  change``, ``reads in
                                            the decision is held one ``clk`` cycle and returns every  every cycle around a
                                            field after it, counts included, and clears the counts    decision``),
                                            once.                                                     ``tests/status``
count increment and a ``STATUS`` read       They never meet at one edge, because a read that reaches  checker unit bench
                                            the core in the cycle of a decision is held until the     (``reads in every cycle
                                            counts have taken it. No event is lost or returned        around a decision``),
                                            twice.                                                    ``no_count_at_read``
``STATUS`` read and a clear at one edge     The read returns the counts from before the edge, and     checker unit bench
                                            both are 0 after it.                                      (``clear meets an
                                                                                                      increment``)
count increment and a clear                 The clear wins: a clear at the decision edge or at the    checker unit bench
                                            next edge leaves both counts 0.                           (``clear meets an
                                                                                                      increment``)
count at 255                                Stays at 255 until the next read or clear. The read       checker unit bench
                                            returns 255, and the count starts from 0 after it.        (``saturation``)
two ``STATUS`` reads back to back           The second read returns the other fields as they stand    ``reads`` (``reads_1``)
                                            and the events between the two samples, 0 if there were
                                            none.
another access between ``STATUS`` reads     Reads of ``INFO``, ``CTRL``, the settings and the pilot   ``reads``,
                                            store, pilot-store writes and ``STATUS`` writes leave     ``tests/status``, checker
                                            both counts to the next ``STATUS`` read.                  unit bench (``other
                                                                                                      accesses clear nothing``)
``STATUS`` read after a core reset          ``pslverr`` while ``INFO.core_in_reset`` is 1, then 0 in  ``core_reset``,
                                            both counts.                                              ``search``, ``reads``
                                                                                                      (``reads_3``)
core reset during a ``STATUS`` read         ``pslverr`` and 0, or the value if the core answered      ``reset_sweep``,
                                            first. The core may have sampled and cleared the counts   ``core_reset``, ``reads``
                                            before the reset stopped its answer, so a read that ends  (``reads_3``),
                                            with ``pslverr`` can have cleared them. The reset's own   ``tests/status``, checker
                                            clear sets both to 0 in every case, so the next read      unit bench (``core reset
                                            returns 0 and the counts from before the reset are lost.  meets a read``)
                                            A read refused while ``INFO.core_in_reset`` is 1 never
                                            reaches the core.
``STATUS`` read after an APB reset          Waits for the copy of the defaults and reads 0 in both    ``apb_reset``
                                            counts, because the disable has cleared them.             (``apb_reset_2``),
                                                                                                      ``reads`` (``reads_4``)
APB reset during a ``STATUS`` read          The master drops the transfer, but the core finishes a    ``reads`` (``reads_4``)
                                            request that it has taken and clears the counts, whose
                                            values are lost. The disable that the defaults cause
                                            would clear them anyway, and the first read after the
                                            reset returns 0.
core reset during a settings copy           The APB side withdraws the request and sends the whole    ``core_reset``
                                            copy again after the reset. The core never takes a
                                            request from before the reset.
core reset during a pilot high-word write   ``pslverr`` unless the core acknowledged first. A write   ``reset_sweep``,
                                            that ends with ``pslverr`` may have taken effect, but     ``search``
                                            always as a whole entry.
core reset during a read                    ``pslverr`` and 0, or the value if the core answered      ``reset_sweep``,
                                            first.                                                    ``core_reset``
pilot low-word write during a core reset    No ``pslverr``. The staged word is kept for the next      ``reset_sweep``
                                            high-word write.
core access as ``rst_n`` rises              ``pslverr``, because ``INFO.core_in_reset`` falls only    ``core_reset``
                                            at the second ``pclk`` edge after the fifth ``clk`` edge
                                            after ``rst_n`` rises. A pilot write then leaves the
                                            entry as it was.
APB reset during an access or a copy        The core finishes a request that it has taken, so a       ``reset_sweep``
                                            dropped pilot write can still take effect. A write still
                                            waiting behind a copy is lost with the copy. The APB
                                            side restarts from its defaults and sends a new copy,
                                            and the next access gets its own result.
access as ``presetn`` rises                 ``pready`` stays low until the APB side's own reset has   ``apb_reset``
                                            ended (4 ``pclk`` edges). Local registers then read
                                            their reset values, and a core access waits for the copy
                                            of the defaults.
access as both resets end                   As for the reset that ends later. A core access ends      ``both_resets``
                                            with ``pslverr`` while ``INFO.core_in_reset`` is 1, and
                                            otherwise waits for the copy of the defaults.
==========================================  ========================================================  =========================

Resets
------

Both resets are asserted asynchronously and released synchronously, each in
its own domain, through ``cpr_reset_sync`` and two more plain flops. Both
clocks must run during a reset.

=========  ===================================  ===================================================
reset      minimum low time                     what it does
=========  ===================================  ===================================================
rst_n      32 ``clk`` cycles and 4 ``pclk``     clears all core state, closes the input port,
           rising edges                         drives ``out_valid`` low by the fifth ``clk``
                                                rising edge after ``rst_n`` falls; the APB
                                                registers keep the programmed settings, which
                                                the APB side sends again. With ``CTRL.enable``
                                                at 1 the input port is open again at most one
                                                ``pclk`` cycle and 17 ``clk`` cycles after
                                                ``INFO.core_in_reset`` falls, 24 ``clk`` cycles
                                                at either grade
presetn    4 ``pclk`` cycles                    returns the registers to their reset values,
                                                which disable the subcarrier; the core runs the
                                                disable sequence. With the subcarrier enabled,
                                                ``out_valid`` is low by the fifth ``clk`` rising
                                                edge after the fourth ``pclk`` rising edge after
                                                ``presetn`` falls, 33 ``clk`` cycles at 714.3 ps
=========  ===================================  ===================================================

The first APB access may start in the first ``pclk`` cycle after ``presetn``
rises. Local registers answer once the APB side's reset has passed its flops,
and core resources once the core is out of reset and the settings copy has
been sent.

Enable and disable
------------------

==========  ================================================================================
event       sequence in the core
==========  ================================================================================
enable      the root clock gate opens, the clear is applied for 8 cycles, then the input port
            opens; the port is open at most 64 ``clk`` cycles after the write to ``CTRL``
            completes or, if a settings copy is due then, after ``INFO`` last shows it in
            flight
disable     the input port closes and ``out_valid`` goes low, the clear is applied for 8
            cycles, and the root clock gate closes; ``out_valid`` is low at most 24 ``clk``
            cycles after the write to ``CTRL`` completes
==========  ================================================================================

A clear empties the span buffer and restarts the span search, the loop and the
checker from their programmed initial state. The loop holds its initial state
until the first word after the clear is taken.

After a core reset with ``CTRL.enable`` at 1 the core runs the enable sequence
once the settings copy sent after the reset has arrived (sections Settings and
Resets), and ``INFO`` bit 2 reads 0 until the port is open.

Test
----

``scan_en`` selects shift in every scan flop and opens every clock gate. There
are 25 chains: chain 2c + k (k = 0, 1) runs through both tiles of column c,
lower tile first; chains 16 to 23 hold the top's own ``clk`` flops; chain 24
holds the ``pclk`` flops. The flops of the reset synchronizers are on no chain.
