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
low for about 3 to 5 ``pclk`` cycles, longer while the pilot checker is reading
the pilot store (at most 120 core cycles in a span).

==========  =========  ======  ============================================  ============
address     name       access  fields                                        reset
==========  =========  ======  ============================================  ============
0x000       CTRL       RW      [0] enable of the subcarrier                  0x00000000
0x004       STATUS     RO      [0] locked, [2:1] pending quarter turn,       core
                               [15:8] best pilot count of the last span
0x008       INFO       RO      [0] core in reset, [1] settings copy in       local
                               flight, [2] enable in effect, [15:8] LANES
0x010       LOOP_GAIN  RW      [4:0] kp_shift, [12:8] ki_shift               0x00001006
0x014       LOOP_FREQ  RW      [23:0] init_freq, two's complement            0x00000000
0x018       SLICER     RW      [7:0] inv_scale, [25:16] radius_sq            0x00200040
0x01C       CHECKER    RW      [6:0] pilot_spacing, [15:8] lock_threshold,   0x00041008
                               [19:16] miss_limit
0x400-7FF   PILOT      RW      entry k at 0x400 + 8k: low word at +0         not reset
                               (pilot of symbol 0), high word at +4
                               (pilot of symbol 1)
==========  =========  ======  ============================================  ============

Any other address ends with ``pslverr`` high, reads 0 and writes nothing.
An access to ``STATUS`` or the pilot store while ``INFO.core_in_reset`` is 1,
or one that the core reset interrupts, ends with ``pslverr`` high. ``pslverr``
is low otherwise.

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
alone. The pilot store is not reset.

Settings
~~~~~~~~

``LOOP_GAIN``, ``LOOP_FREQ``, ``SLICER`` and ``CHECKER`` are the settings. A
write to any of them starts a copy of all settings to the core; writes that
arrive while a copy is in flight are taken by the next copy. A copy takes
effect in the core at once while the input port is closed, and otherwise at the
next span boundary, when a word is written at the span origin (see the
specification). A new copy that arrives before the previous one took effect
replaces it. The APB side sends the whole copy again after each core reset and
after its own reset.

``CTRL.enable`` reaches the core only after every settings write before it has
been acknowledged by the core, so that all settings written before an enable
apply from the first word.

Where requests meet
-------------------

============================================  ======================================================
requests                                      outcome
============================================  ======================================================
APB access and checker read of the pilot      the checker wins; the APB access waits with ``pready``
store in one cycle                            low for the first cycle without a checker read
settings copy and span boundary in one        the copy takes effect at the following span boundary
cycle
core reset and an APB access to a core        ``pslverr``; a pilot-store write that the core had
resource                                      performed before the reset stays written
core reset and a settings copy                the copy is sent again after the reset
APB reset and a copy or access in flight      the core finishes its side; the APB side restarts
                                              from its defaults and sends a new copy
two APB writes to the same settings register  the later value wins (APB is serial)
APB write and checker read of one entry       order is free: the checker reads either the old or
                                              the new entry for that pilot word
============================================  ======================================================

Resets
------

Both resets are asserted asynchronously and released synchronously, each in
its own domain, through ``cpr_reset_sync`` and two more plain flops. Both
clocks must run during a reset.

=========  ===================================  ===================================================
reset      minimum low time                     what it does
=========  ===================================  ===================================================
rst_n      32 ``clk`` cycles and 4 ``pclk``     clears all core state, closes the input port,
           rising edges                         drives ``out_valid`` low; keeps the programmed
                                                settings, which the APB side sends again
presetn    4 ``pclk`` cycles                    returns the registers to their reset values,
                                                which disable the subcarrier; the core runs the
                                                disable sequence
=========  ===================================  ===================================================

The first APB access may start in the first ``pclk`` cycle after ``presetn``
rises. Local registers answer at once. Core resources answer once the core is
out of reset and the settings copy has been sent.

Enable and disable
------------------

==========  ================================================================================
event       sequence in the core
==========  ================================================================================
enable      the root clock gate opens, the clear is applied for 8 cycles, then the input port
            opens; the port is open at most 64 ``clk`` cycles after the write to ``CTRL``
            completes
disable     the input port closes and ``out_valid`` goes low, the clear is applied for 8
            cycles, and the root clock gate closes; ``out_valid`` is low at most 24 ``clk``
            cycles after the write to ``CTRL`` completes
==========  ================================================================================

A clear empties the span buffer and restarts the span search, the loop and the
checker from their programmed initial state. The loop holds its initial state
until the first word after the clear is taken.

Test
----

``scan_en`` selects shift in every scan flop and opens every clock gate. There
are 25 chains: chain 2c + k (k = 0, 1) runs through both tiles of column c,
lower tile first; chains 16 to 23 hold the top's own ``clk`` flops; chain 24
holds the ``pclk`` flops. The flops of the reset synchronizers are on no chain.
