Saar-CPR specification
======================

Saar-CPR is the carrier phase recovery block of one subcarrier of a coherent
optical DSP, hardened as one macro on ASAP7 at 1.35 GHz. It takes 48
dual-polarization 4D symbols per cycle from the equalizer, removes the common
carrier phase with a decision-directed loop, corrects quarter-turn cycle slips
span by span from known pilots, and hands the stream to the FEC demapper. Ports,
registers and the outcome of colliding requests are in the interface document
(Saar-CPR interface). The reference model (``model/cpr_model.py``) is bit-exact
and cycle-exact to this text, and where the two disagree the text is right and
both are mended.

Units
-----

The block is 16 identical tiles, ``cpr_tile``, below a control strip in the top
level, ``cpr``.

=================  =====================================================================
unit               function
=================  =====================================================================
``cpr_rotator``    multiplies both polarizations by the broadcast cosine and sine
``cpr_slicer``     nearest D4 point, with parity fix, clipped into the shell
``cpr_detector``   4D decision error of each lane, summed over the tile
``cpr_tile``       LANES lanes of the three units, the tile's valid pipeline and gates
``cpr_reduce``     column sums and the total error
``cpr_loop``       loop filter, phase accumulator, sine and cosine table
``cpr_span``       span buffer, write and read pointers, quarter-turn correction
``cpr_checker``    pilot store, span search, lock and quarter-turn decision
``cpr_apb``        registers, settings copy and access handshake, ``pclk`` domain
``cpr_seq``        always-on sequencer, root gate, reset and clear pipeline
=================  =====================================================================

SRAMs, clock gates and synchronizers stand behind wrappers: ``cpr_ram_1r1w_128x64``,
``cpr_ram_1p_128x64``, ``cpr_clock_gate``, ``cpr_sync`` and ``cpr_reset_sync``.

Sizing
------

``LANES`` in ``cpr_pkg`` sets the size: 16 x LANES symbols a word, a stream of
16 x LANES x 32 bits, and as many 64-bit buffer SRAMs above each of the 8 tile
columns as its two tiles' 2 x LANES x 32 bits need, which is LANES
(``BUFFERS_PER_COLUMN``). The rule takes the value in 1 to 3 whose placed
cell count over all levels (16 tiles and the top, without fill, decap or taps)
comes nearest 340,000. We synthesized and placed both levels at LANES = 2 and
again at LANES = 3:

==========================  =========  =========  ======================================
figure                      LANES = 2  LANES = 3  run (LANES = 2, LANES = 3)
==========================  =========  =========  ======================================
tile, synthesized cells     9,062      13,720     ``tile-first-layout``,
                                                  ``tile-three-lanes``
tile, placed cells          9,606      14,541     ``tile-pin-spacing``,
                                                  ``tile-three-lanes``
top, synthesized cells      18,696     25,476     ``top-first-place``,
                                                  ``top-lanes3-place``
top, placed cells           41,365     44,993     ``top-first-place``,
                                                  ``top-lanes3-place``
all levels, placed          195,061    277,649    16 x tile placed + top placed
==========================  =========  =========  ======================================

The placed counts are those of the stage reports, which leave out the macro
instances (the 16 tiles and the 17 or 33 SRAMs) and the tap and end cap
cells. No fill or decap is inserted before routing. The top's synthesized
count at LANES = 3 includes its 49 macro instances. Of the top's 44,993
placed cells, 13,608 are repair buffers and 2,052 are tie cells for the
buffers' write masks.

LANES = 3 is 62,351 cells short of 340,000, against 144,939 at LANES = 2, so
we set ``LANES = 3``: 48 symbols a cycle, a 1,536-bit stream and 24 buffer
SRAMs, which with the pilot store makes 25 SRAMs in all. The runs above were
made with two buffer SRAMs per tile, 32 in all, a quarter of whose bits held no
data. The throughput target of 32 symbols a cycle is then exceeded (48 in the
bench run ``full``).

RTL freeze
----------

The RTL was first frozen at commit 75cae7a and is frozen again at commit
0adc83d, which builds the span buffer from 24 SRAMs instead of 32 (section
Span buffer). That change had two reasons: a quarter of every buffer word was
never used, and the 32-SRAM row set the width of an outline that missed its
goal. A later change needs a reason from a report, a review or a failing test,
and its commit names it.

The second base, release 2.0, is frozen at commit 4507263. It takes release
1.2's change into the RTL (``cpr_checker`` only: the slip and lock-loss counts
in ``STATUS`` and the held read at a span decision), which release 1.2 made as
an ECO, and changes nothing else in ``rtl/``. Later changes need a reason as
above.

The third base, release 3.0, takes release 2.1's change into the RTL at commit
893df89 (``cpr_checker`` only: a ``STATUS`` read clears both counts), which
release 2.1 made as a metal-only ECO, and changes nothing else in ``rtl/``.
The third RTL freeze is commit 4664a23, declared after the first full pass at
714.3 ps (run ``grade-1400``, trial 2). That commit only makes the checker's
assertions wait for the first core reset, since sign-off's gate-level runs
start from random values, and leaves the synthesized netlist as it was. The
1.4 GHz grade needed no RTL change.

The RTL of release 3.1 is commit ada3e5f. After a core reset the sequencer
waits for the settings copy before it starts an enable (section Settings), and
a write to pilot entry 0 makes the checker read that entry again (section
Search and lock). The tile is unchanged, so its layout is release 3.0's, and
only the top is laid out again, with the outline and the scripts of release
3.0 and a repair stage that times on the wires as sign-off extracts them (run
``control-fixes``).

The outline that the utilization targets give from the netlists of the first
freeze is 67,951 um2, or 319.3 x 212.8 um at 1.5 to 1 (``rtl-freeze``), and
the same rule gives 65,005 um2 from those of the second (``top-outline``):

===================================  ===========  ========================================
part                                 area um2     source
===================================  ===========  ========================================
16 tiles, 37.152 x 82.890 um each    49,272.5     tile outline at 70%, ``tile-three-lanes``
24 buffer SRAMs with halos           8,851.6      10.36 x 35.60 um each
pilot store with halo                441.8        18.72 x 23.60 um
top cells at 62%                     6,439.0      3,992.2 um2 after synthesis
total                                65,004.9
===================================  ===========  ========================================

The locked limits carry the second as the top's goal, which the built outline
of 300.240 x 228.960 um misses (section Floorplan).

Arithmetic
----------

All values are two's complement. ``a >>> k`` is an arithmetic shift right
(floor division by 2^k). ``sat8`` clamps to -128..127.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

The table is a half-step quarter wave of 256 entries,
``T[i] = min(511, round(512 sin(2 pi (i + 0.5) / 1024)))``, i = 0..255, so that
+1.0 is never encoded in 10 bits. Ties do not occur. The phase ``P`` is 16
bits, one turn being 65,536. With ``k = P[15:6]``, quadrant ``q = k[9:8]`` and
``i = k[7:0]``:

====  ==============  ==============
q     cosine          sine
====  ==============  ==============
0     T[255 - i]      T[i]
1     -T[i]           T[255 - i]
2     -T[255 - i]     -T[i]
3     T[i]            -T[255 - i]
====  ==============  ==============

Both stay within -511..511.

Rotator
~~~~~~~

For each polarization (I, Q) of a symbol, with cosine c and sine s:

* ``I' = sat8((I c + Q s + 256) >>> 9)``
* ``Q' = sat8((Q c - I s + 256) >>> 9)``

This is the rotation by -2 pi P / 65536, rounded half up. The products are
exact; nothing is truncated.

Slicer
~~~~~~

The codebook is the set of D4 points (integer 4-tuples with an even sum) whose
squared norm is at most ``radius_sq``, in lattice units of ``1024 / inv_scale``
codes. For each rotated coordinate x (XI, XQ, YI, YQ, index 0 to 3):

1. ``y = x * inv_scale`` (16 bits).
2. ``n = (y + 512) >>> 10``, the nearest integer, half up; ``e = y - 1024 n``,
   within -512..511.
3. The worst coordinate w is the one with the largest ``|e|``, the lowest index
   on ties.
4. If the sum of the four n is odd, ``n[w]`` moves one step the other way:
   ``+1`` if ``e[w] >= 0``, else ``-1``. This gives the point d0.
5. If ``|d0|^2 > radius_sq``, the point is clipped: each coordinate is clamped
   to ``-M..M`` with ``M = clip_max``, the largest integer with
   ``4 M^2 <= radius_sq``. If the clamped sum is odd, the first coordinate in
   the order XI, XQ, YI, YQ whose magnitude equals M moves one step toward 0.
   The clipped point has norm at most ``4 M^2 <= radius_sq`` and an even sum,
   so it is in the codebook for every radius. The decision d is d0 or the
   clipped point. A clipped decision lies in the codebook but is not always
   the nearest codebook point.

``clip_max`` is computed on the APB side from ``radius_sq`` and sent with the
settings. ``|d0|`` is at most 33 per coordinate, and every decision fits 6 bits
(``|d| <= 31``, because ``radius_sq <= 1023``).

Detector
~~~~~~~~

The lane error is ``XQ dXI - XI dXQ + YQ dYI - YI dYQ``, with the rotated
coordinates in codes and d in lattice units (15 bits). The tile error is the
sum over its lanes (17 bits), and the total error e is the sum over the 16
tiles (21 bits). A positive e means the rotated symbols lead their decisions,
and the loop then increases P.

Loop filter and phase accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integrator I is 24 bits with 8 fraction bits of a phase step. On a valid
total error word:

* ``p <= e >>> kp_shift`` (the 16 low bits are used), with ``pv <= 1``
* ``I <= clamp(I + (e >>> ki_shift), -2^23, 2^23 - 1)``

On an invalid one, p and I hold and ``pv <= 0``. The phase accumulator then
advances every cycle, wrapping modulo 2^16:

* ``P <= P + I[23:8] + (pv ? p : 0)``

A clear sets ``P = 0``, ``I = init_freq``, ``p = 0``, ``pv = 0``. P, I and p
hold these values until the first word after the clear is taken at the input
port. P first changes at the edge after the one that takes that word, and
advances as above from then on. This makes the
loop's start independent of how long the enable took to cross the clocks.

Pipeline
--------

Registers are numbered by their place in the carrier loop. Each row gives the
next value at a rising edge; a symbol's valid travels with it and every stage
clears its valid on a clear.

====  ==================  ========================================================  ==========
reg   where               next value                                                loads
====  ==================  ========================================================  ==========
S     top, south strip    input word and its valid (one valid copy per column)      word on
                                                                                    valid
1     top control         P                                                         every cycle
2     top control         T[i], T[255 - i] and q from P                             every cycle
3     top control         signed cosine and sine                                    every cycle
4     north strip         broadcast copy of 3, one per tile column                  every cycle
5     tile input          symbol from S, cosine and sine from 4                     on valid
6     tile                the four products of each polarization                    on valid
                          (may be carry-save)
7     tile output         rotated symbol (to the span buffer)                       on valid
8     tile                y for each coordinate                                     on valid
9     tile                n, e, w and parity                                        on valid
10    tile                d0                                                        on valid
11    tile                d0, its clipped point and ``|d0|^2 > radius_sq``          on valid
12    tile                detector products, and the decision (tile output)         on valid
13    tile                lane errors                                               on valid
14    tile output         tile error sum                                            on valid
15    north strip         column sums                                               on valid
16    north strip         two sums of four columns                                  on valid
17    top control         total error e                                             on valid
18    top control         p, pv and I                                               see above
====  ==================  ========================================================  ==========

The rotated symbols of register 7 are carried along registers 8 to 11 for the
detector. A tile loads register 5 only on a valid word, which keeps the
multiplier inputs quiet on invalid cycles without a stage of its own.

Loop latency
~~~~~~~~~~~~

A step of P at edge t reaches register 2 at t + 1, the broadcast at t + 3, a
tile at t + 4 (with the next valid word), the tile error at t + 13, the total
error at t + 16, p and I at t + 17 and P again at t + 18. The loop latency is
therefore 18 cycles, ports and the tile's registered ports included, against
the limit of 20. Two cycles are spare. A testbench assertion measures it.

Span buffer
-----------

The buffer holds 128 words in 24 SRAMs of 128 x 64 bits (``fakeregfile_128x64``,
both ports on ``clk``), three above each tile column. A 7-bit write pointer counts the words
written since the last clear. On each valid word from register 7 the word is
written at the write pointer, and the word at the next address, written 127
valid words earlier, is read in the same cycle, so no address is read and
written at once. Invalid cycles neither write nor read. The read data is
registered before any logic, then goes through the correction register and the
output register. ``out_valid`` is low until 127 words have been written, so
word j is on ``out_data`` in the eighth cycle after the cycle in which word
j + 127 was on ``in_data`` (the output register loads at the seventh edge after
the input register took word j + 127).

Each column's three SRAMs hold one 192-bit column word. Tile c (row 0) takes
bits 95 to 0 and tile c + 8 (row 1) bits 191 to 96, each in the bit order of
its part of ``in_data``. SRAM k of column c (``u_buffer_<c>_<k>`` in
``cpr_span``, k = 0 to 2) holds bits 64k + 63 to 64k of the column word:

======  ================  ================================================
SRAM    column word bits  contents
======  ================  ================================================
k = 0   63 to 0           tile c bits 63 to 0
k = 1   127 to 64         tile c bits 95 to 64, tile c + 8 bits 31 to 0
k = 2   191 to 128        tile c + 8 bits 95 to 32
======  ================  ================================================

Every tile column keeps its own copy of the pointers, of the valids that open
the read, correction and output registers, and of the one-hot applied turn,
next to its three SRAMs. Because each SRAM holds bits of both tiles, all three
are written and read together on one enable, the register 7 valid of the
column's north tile (c + 8), blocked while the column's clear is active. The
lower tile's valid is not used. It equals the north tile's from the first clear
on, because both tiles of a column take the same input valid and the same clear
and their valid pipelines run on the free clock. A scan load or the start state
before the first clear can make the two differ until the next clear. A further
copy of the pointers and valids beside the control block drives ``out_valid``,
the span boundary and the checker. All copies load on the same edges, because
every tile carries the same valid pattern.

Cycle slips
-----------

Framing
~~~~~~~

The transmitted stream is framed in spans of 128 words. The span origin is the
buffer address at which a span starts, and the span word of the word written
at address a is ``(a - origin) mod 128``. Because the buffer holds exactly one
span, the output side finds span starts by the read address alone, and the
buffer addressing never jumps. A clear sets the origin to 0.

Pilots are symbols 0 and 1 of a word, the first two lanes of tile 0 (tiles 0
and 1 at ``LANES`` = 1), in span
words 0 to 111 that are multiples of ``pilot_spacing`` (0 and 1 both mean every
word). Entry k of the pilot store holds the two known pilots of span word k.

A decision d matches a pilot under quarter turn t (0 to 3) when ``j^t d``
equals the pilot, where ``j (I, Q) = (-Q, I)`` on each polarization.

Search and lock
~~~~~~~~~~~~~~~

The checker has four states. Each word's span word and whether it counts are
fixed when the word is written to the buffer. Tile 0's two pilot decisions
pass one register in the north strip above column 0, and the checker compares
them one cycle after they leave tile 0, together with the word's tags.

=========  ===========================================================================
state      behaviour
=========  ===========================================================================
SEARCH     Entry 0 is read on entering the state and held. A write to entry 0
           reads it again (below). The first decision word whose two decisions
           both match the held entry 0 under one turn is taken as span word 0:
           the origin moves to its address and the state becomes ARMED. After a
           return from TEST or LOCKED, the decisions compared in the two cycles
           after that of span word 111 are not searched.
ARMED      Waits for the next word written at the origin, which starts a counted
           span. The state becomes TEST.
TEST       Counts the span. At its word 111, if the best count reaches
           ``lock_threshold`` the state becomes LOCKED with the miss count at 0,
           and the pending turn takes the best turn; otherwise the state returns
           to SEARCH.
LOCKED     Counts every span. At word 111 the pending turn takes the best turn if
           the best count reaches ``lock_threshold``, and the miss count returns
           to 0; otherwise the pending turn holds and the miss count rises. When it
           is at or above ``miss_limit`` (0 means never) the state returns to
           SEARCH. The miss count stops at 15.
=========  ===========================================================================

A span's count holds, for each turn, the pilots of its pilot words whose
decision matches under that turn (two per pilot word). The best turn has the
largest count, the lowest turn on ties. ``STATUS`` shows the best count of the
last counted span. ``STATUS.locked`` is 1 in LOCKED.

So lock is declared only after one complete span has been counted at the new
origin, and correction starts with that span. Words that leave before the
first lock after a clear carry no correction. After a lock is lost the pending
turn holds until a new lock decides another. A clear sets SEARCH, the pending
and applied turns to 0 and the miss count to 0.

The checker reads the pilot store only for the pilot words of counted spans,
once a word, when the word is written to the buffer, once on a clear or on
entering SEARCH, and once after each write to entry 0.

A write to entry 0 makes the checker read the entry again in the next cycle
without a pilot-word read, so that software can write or rewrite the pilots
while the subcarrier runs. In SEARCH no pilot word is read, so the read
follows the write at once, and every decision word compared from the third
``clk`` edge after the write's edge on is compared with the new entry. Up to
then the held entry serves. No read is made during a clear or a core reset.
A read asked for by a clear, a core reset or a write in that time is made in
the first cycle after it, so an entry written during the enable sequence is
the one searched for. The reads run on the always-on branch, like the store,
so a write while the subcarrier is disabled leaves the root gate shut.

The checker also counts slips and lock losses for ``STATUS``. A slip is a
decision at word 111 in LOCKED, with the best count at or above
``lock_threshold``, that gives the pending turn a value other than its previous
one. A lock loss is a return from LOCKED to SEARCH after ``miss_limit`` spans
below the threshold. Both counts are 8 bits wide and saturate at 255. The
clear sets both to 0, and so does a ``STATUS`` read, at the ``clk`` edge at
which it samples them (``status_read``, the checker's ``access_done`` of a
``STATUS`` access). Each read therefore returns the events since the read
before it, and a count saturates only when 255 events fall between two reads.
Reads of other registers and pilot-store accesses clear nothing.

The counts take a decision one cycle after the state and the pending turn do,
and a ``STATUS`` read that arrives in the cycle of a decision waits one cycle,
so that it returns every field from after the decision. A sampling read and an
increment thus never meet at one edge, and no event is lost or returned twice.
The interface gives the outcome wherever a read meets another request.

Correction
~~~~~~~~~~

The applied turn takes the pending turn when the word read from the origin
address reaches the correction register, and holds until the next such word,
so a span's first word and its last word get the same turn. Words 112 to 127
carry no pilots, so the pending turn of a span is always decided before its
first word leaves, whatever the valid pattern. The correction multiplies each
polarization by ``j^t``, with ``j^2 (I, Q) = (-I, -Q)`` and
``j^3 (I, Q) = (Q, -I)``, each coordinate negated at most once. A negated -128
saturates to +127.

Settings and crossings
----------------------

Settings
~~~~~~~~

The APB side keeps the settings registers. A write to one of them, a core
reset and an APB reset each mark the copy as due. A due copy is sent as one
parallel word (gains, ``init_freq``, ``inv_scale``, ``radius_sq``,
``clip_max``, spacing, threshold and miss limit) held stable while a request
crosses to the core through ``cpr_sync``. The core loads it into a shadow
register and returns an acknowledge through ``cpr_sync``, and the four-phase
handshake returns to idle. The shadow becomes the active settings at once
while the input port is closed, and otherwise in the cycle after a word is
written at the span origin. Each register uses the active settings at the edge
at which it loads, so the words around a span boundary meet old and new
settings at different stages. The tiles read the scale, radius and clip bound
through one more register in each column of the north strip, so a new copy
reaches them one cycle after the checker and the loop filter. That register
loads on the clear and on a one-cycle pulse that the settings receiver sends
after each change of the active settings. A pulse sent while the root gate is
shut is lost, which is harmless because the enable sequence applies the clear
before the input port opens.

The subcarrier enable crosses through its own ``cpr_sync``. The APB side
raises the level that it sends only when no copy is due or in flight, so an
enable never overtakes the settings written before it. A fall of the level
goes at once. The APB side keeps the enable high through a core reset, while
the core's copy returns to the reset values there, so the sequencer starts an
enable only once the settings receiver has taken a copy since the core reset
(``settings_valid``). The enable that the core sees as it leaves reset thus
also waits for the settings, and the clear loads the loop's integrator with
the ``init_freq`` of that copy. The integrator takes ``init_freq`` only at a
clear, so a ``LOOP_FREQ`` written after the copy that the clear used applies
from the next clear.

Access handshake
~~~~~~~~~~~~~~~~

``STATUS`` and the pilot store are read and written through a second four-phase
handshake, whose core side and the pilot store sit on the always-on branch and
a gate of their own, so that polling while disabled does not open the root
gate. A request waits for a cycle without a checker read of the pilot store.

Resets, clear and clock gates
-----------------------------

Each reset passes ``cpr_reset_sync`` (asserted asynchronously, released after
two flops) and then two plain flops, and only their output drives synchronous
resets and clock-gate enables, so that both its edges are synchronous to the
flops that it resets. The core reset and the clear travel together to the north
strip and the tiles through a register pipeline of three stages: the root in
the sequencer, a copy for each column and each control unit (loop, reduction,
span buffer and checker) placed next to its loads, and the tile input. All flops other than the synchronizers take a synchronous reset,
because ASAP7 scan flops have no asynchronous reset.

The sequencer at the SW corner is on the always-on branch. It holds the root
gate open while the core reset or any stage of its pipeline is active. The
minimum core reset of 32 ``clk`` cycles covers 2 synchronizer and 2 plain
stages, the 3-stage pipeline, the 14 stages of the deepest valid pipeline and
at least two ``pclk`` samples of the core-reset status.

A disable closes the input port and drives ``out_valid`` low in the same cycle,
applies the clear for 8 cycles and then closes the root gate. An enable opens
the root gate, applies the clear for 8 cycles and then opens the input port.
Every leaf gate's enable includes the local reset and clear, so state is
cleared even with no valid word. The clear is not held while the block is
disabled, so that leaf gates stay shut then.

Clock gating
~~~~~~~~~~~~

The root gate stops everything but the always-on branch while the subcarrier
is disabled. Below it, leaf gates enabled by each stage's valid, or the local
clear, drive the register groups of every pipeline stage, the buffer and the
output registers. Every gate passes the clock while ``scan_en`` is 1.

The input word registers (register S) are the exception. Their gates, one for
each row of a column, are enabled by the open port, so the registers load on
every cycle while the port is open. Enabled by ``in_valid``, the input port's
path ended on a gate that is clocked one tree level ahead of its registers, and
the 300 ps input budget left it 82 ps short. The tiles' own input registers
(register 5) still load on valid words only, so the rotators' inputs stay
quiet on invalid cycles. Each tile also has its own copy of the slicer
settings, behind a gate of its own next to its pins.

Floorplan
---------

Tile
~~~~

The tile has a fixed core width of 36.072 um and as many rows as its netlist
needs at the starting utilization of 70%, with every flop counted at the size
of its scan twin. At LANES = 3 the netlist needs 2,063.9 um2, which gives 303
rows, a core of 36.072 x 81.810 um and, with margins of 0.54 um, a die of
37.152 x 82.890 um (``tile-three-lanes``). The floorplan starts at 70.7% and
the routed tile ends at 77.2%.

The stream input (``in_data``, ``in_valid``), the scan inputs and
``scan_en`` are on the south edge. The
rotated data, decisions, error sum, scan outputs, broadcast, clear and
settings are on the north edge, each lane's bits above its own part of the
tile and the shared ports between them. All of these sit on M5 tracks clear
of the M5 straps, at least two tracks apart, and the pin script stops when an
edge has too few tracks (``tile-pin-spacing``). The 233 north pins fill the
free tracks at that minimum pitch, and the clock takes the middle of the north
edge, on M5 like the rest. Its latest register is clocked 203 ps after the
clock pin at SS, in the tile's own layout at 714.3 ps. The east and west edges carry no pins, so the tile
columns abut, and every shape of the tile stays at least 0.54 um inside those
edges. The tile routes on M2 to M6 and its supply pins are its M6 straps.

Top
~~~

The top's outline follows from the tile views, the SRAM row and the strips
that the data flow needs. Tiles stand in 8 columns and 2 rows. The columns
abut, so the column pitch is the tile width, a multiple of 0.432 um so that
rows and M4 and M5 tracks line up in every tile copy, and the row pitch is
rounded up to 2.16 um. The west edge keeps a channel of 3.024 um for the clock
trunk, the APB and reset wires and the sequencer. From south to north:

====================  ==========  ==================================================
strip                 height um   contains
====================  ==========  ==================================================
south strip           4.320       lower row's input registers, one valid copy a column
tile row 0            82.890
row channel           9.990       upper row's input registers, the pins of both
                                  rows' facing edges, the H-tree, the broadcast,
                                  the column sums, the pilot checker
tile row 1            82.890
band                  14.310      read, correction and output registers of every
                                  column, the upper row's settings copies
SRAM row              33.600      24 buffer SRAMs in eight groups, the pilot store and
                                  the control block in the middle
north band            0.960       the output pins' wires
====================  ==========  ==================================================

This gives 300.240 x 228.960 um, 68,743 um2 at 1.31 to 1 (``top-abutted``).
The goal, the rule of RTL freeze on the netlists of the second freeze (tiles
at 70%, the SRAMs with a halo of 1 um, the top's 3,992.2 um2 of cells at 62%
of the rest), is 65,005 um2, and it is missed by 3,738 um2. The SRAM row and
the two tile rows stack 199.4 um of height that holds few of the top's cells,
and the top's cells grow from 3,991 um2 after synthesis to 5,818 um2 after
placement and 6,750 um2 in the final layout (scan flops, repair and hold
buffers, the clock tree; ``top-area``). At the rule's outline the free area is
6,439 um2, which the placed cells would fill to 90% and the final cells
overfill. Five layouts before this one were tried and are recorded in
``top-outline`` and ``top-abutted``:

==========================================  ============  ====================================
layout                                      die um2       what stopped it
==========================================  ============  ====================================
logic in the gaps between the SRAMs         67,714        global route 97% over, gaps and
                                                          north strip short of tracks
columns abutted, no edge channels, APB      68,050        global route 32,409 tracks over in
pins on the south edge                                    the south strip and row channel
band of 5.67 um under the SRAM row          70,450        global route over in the south
                                                          strip and the row channel
band of 14.31 um, row channel 7.83 um       71,818        global route over in the row
                                                          channel
channels of 2.16 um between columns         72,897        routes clean (release 1.0 and
                                                          7f1269f)
columns abutted, west channel only          68,743        routes clean, this outline
==========================================  ============  ====================================

The rule's figure, the synthesized cells over the outline less the tiles and
the SRAMs with their halo, is 39.2%, and 40.2% if the 250.7 um2 of the blocked
west channel beside the upper row are left out of the free area. Our own check
counts the cells of the floorplan, taps and scan flops included, over the die
less the tiles and SRAMs, and gives 39.2% in release 3.0 and 39.3% in
release 3.1 (``utilization_top`` in ``signoff/pending``), 48.5% after
placement in release 3.0, against 62%.

The requirements ask for a rectangle of about 1.5 to 1 with the long side
east-west, and the outline is 1.31 to 1 (``aspect_ratio_top`` in
``signoff/pending``). The two tile rows and the SRAM row alone take 199.4 um of
the height. A 1.5 to 1 outline of the goal's area would be 312.3 x 208.2 um,
which leaves 8.8 um for the south strip, the row channel, the band and the
north band, and row channels of 5.67 and 7.83 um already overflowed global
routing (``top-outline``). No lower height reaches the ratio with these tiles.
Kept at 228.960 um, the die would have to grow to 343.44 um wide for 1.5 to 1,
which is 78,634 um2.

Channels
~~~~~~~~

The tile columns abut, and the only plain channel is the west one, 3.024 um
wide, against a limit of 10 um. It carries the clock trunk from the pin up to
the row channel, the APB, reset and scan-enable wires from their pins at the
south-west corner, and beside the lower row the sequencer. Beside the upper
row its rows are removed and a hard blockage covers it. With that channel gone
too and the APB pins moved to the south edge, global routing ended 32,409
tracks over, and four M5 supply straps were stretched across tile 0
(``top-abutted``). The column channels of 2.16 um held only the tiles' clock
pins and some vertical wires. The tile's clock pin is now on its north edge,
and the top's vertical wires cross the tiles on M7.

The row channel, 9.99 um between the rows, holds the upper row's input word
registers, which a placement step moves below the tile pins that they drive,
the H-tree, the lower row's settings copies, and, where the placer puts them,
the broadcast registers, the column sums and most of the pilot checker. Left to the placer, about half of the input registers stayed in the
south strip next to their input pins, and their gates' trees spanned both
strips and ran 115 ps late against the other port registers. At 5.67 and
7.83 um the row channel's horizontal tracks overflowed in global routing, and
at 9.99 um it is where the abutted layout's 3,893 tracks of overflow lie
after global routing. Detailed routing ends clean.

SRAM row
~~~~~~~~

The 24 buffers stand upright in one row, three over each tile column. A
column's group holds word 0 mirrored (MY) and word 1 unturned (R0) facing
their pins into a gap of 3.5 um, and word 2 mirrored, back to back with word
1, facing its pins into a gap of 3.0 um at the group's end. The groups of
columns 4 to 7 are mirrored, so that the two middle groups face the pilot
store and the control gap. The pilot store stands in the middle with its
pins facing west, level with the buffers' north edge, and the loop, the
reduction root, the settings receiver and the APB registers share a fence in
the control gap east of it and below it. A soft blockage 1.5 um wide along
every SRAM pin edge keeps the placer's logic out of the pin gaps. The SRAMs
sit at a y on the 0.048 um grid, where all their pins have access points.

The gaps first held the read, correction and output registers, in a die of
67,714 um2 with a band of 5.67 um under the SRAMs. Global routing then ran 97%
of the die over its tracks: every face gap carried the data wires of two
SRAM pin edges and the registers' own pins. The registers now sit in the band
under the SRAMs, whose wires reach their pins through the gaps, and the
output wires climb over the SRAMs on M5 to M7, which the SRAMs leave open.

We first turned the buffers R90 and R270 into rows above each column, which
gave the lowest outline. The router's pin-access check rejected it
(``top-lanes3-north-strip``): pins next to the ends of the SRAM's own M4
supply stripes had no access point, because only a planar M4 wire reaches
them, and that needs the pin edge upright.

The register file's abstract from the kit leaves M4 open for 0.1 um inside its
pin edge, where the macro's own supply stripes end 0.048 um from the edge. The
router ran pin wires up and down that strip and shorted them to the stripes
(3,955 violations). The flow therefore reads a copy of the abstract, made at
run time, whose M4 obstruction covers the whole macro as the single-port
SRAM's does, and routes clean (``top-route``).

Layers
~~~~~~

The top routes signals on M2 to M7. M7 carries the buses over the tiles: the
upper row's inputs over the lower tiles, and the lower row's outputs, the
broadcast and the settings over the upper tiles. M8 and M9 carry the supply
mesh only. The grid and the block's supply pins are given in the integration
notes (Saar-CPR integration notes, section Power grid).

Clocking
--------

The clock enters at the south-west corner. A trunk of our own runs from the pin
up the west channel and along the row channel to the middle of the tile array,
where the root gate takes it. An H-tree of three levels in the row channel
reaches a buffer for each column, which drives the clock pins of that column's
two tiles, and a tap for each column below the tiles, in the row channel and in
the north strip. The column's buffer stands in the row channel at the x of the
tiles' clock pins, at the middle of their north edges, so that the lower
tile's pin is beside it and the upper tile's is reached over that tile on M7,
about 14 ps later. Below the taps the tree builder makes the trees of the leaf
gates and of the free registers, with its skew bound at 20 ps. A balance step
then puts delay cells ahead of every branch that ends early, until all end
with the latest. A tile counts with its latest register (section Tile).

The always-on branch leaves ahead of the root gate in two places. The
sequencer's flops take it from a buffer at the pin, and the settings
receiver's take it from the end of the trunk, so that its paths into the loop
filter share 118 ps of clock path with their captures. The root gate's enable
register stands beside the gate on a delay line of its own and is clocked
40 ps ahead of the other registers. At the pin, the gate's own check would
have needed it about 150 ps early (``top-clock-closure``). The receiver's
active copy, which launches the top's longest paths into the loop filter's
integrator, is clocked 30 ps ahead as well.

Flat timing of the routed levels (``scripts/flat`` on the layout of
``top-abutted``, in ``make signoff`` of release 1.1) gives these arrivals with the late derate:

==========================  =====================  ====================  ====================
point                       plan, SS               built, SS             built, FF
==========================  =====================  ====================  ====================
tile registers              510 ps                 558.8 to 605.1 ps     317.4 to 357.0 ps
top registers               510 ps                 566.3 to 625.8 ps     329.3 to 374.9 ps
skew, every ``clk`` sink    120 ps                 67.1 ps               57.5 ps
==========================  =====================  ====================  ====================

The latest sink is a read pointer of column 7's span slice, and the earliest
are registers of the lower tiles, whose clock pins come about 20 ps before
those of the upper tiles. The root gate's enable register, 40 ps ahead on
purpose, is the top's earliest at 566.3 ps. On the layout of ``tile-budgets``
the latest sink was at 599.7 ps, on the release 1.0 layout at 631.3 ps, and on
the layout of RTL freeze at 641.2 ps. The tile's own figure, the mean arrival at
its registers in its sign-off run of release 1.1, is 192.7 ps with 12.3 ps of
skew, for the clock slew of its own run.

Port budgets count from the mean clock arrival at the port registers, so the
tree's latency does not eat into the 300 ps and 370 ps budgets. The chip's
clock spine must match the block's insertion delay instead (Saar-CPR
integration notes, section Port budgets and clock arrival).

Spare cells
-----------

Both levels carry spare cells, so that a later fix of the logic can be made in
the metal layers alone. A spare is placed, powered and clocked like any other
cell, and it has no function until an ECO connects it. Release 1.2's change (21
flops, one clock gate and about 90 gates, with about 40 buffers from repair) is
the size that the top's spares near the pilot checker must take.

Kinds
~~~~~

Spares come in groups of two kinds, each with its own tie cell:

=============  ==========================================================  =====
group          cells                                                       cells
=============  ==========================================================  =====
logic          ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,           11
               ``XOR2x1``, ``XNOR2x1``, ``INVx1``, ``INVx2``, ``BUFx2``,
               ``BUFx4``, all LVT, and ``TIELOx1``
flop           ``ICGx1`` (RVT), four ``SDFHx1`` (LVT), ``TIEHIx1``          6
=============  ==========================================================  =====

The inverting AND-OR and OR-AND cells with the two-input NAND and NOR build any
small function, and the XOR and XNOR cells build counters and comparators. The
two buffers and the inverters repair drive after a change. The logic and the
flops are LVT, the top's main flavour, so that a spare that joins a path of the
tile's is no slower than the RVT cells around it. A change to another flavour is
not a metal-only change. The gate is the design's own gate cell
(``cpr_clock_gate``), the only gate with a simulation model.

Number
~~~~~~

The spares are between 1% and 3% of each level's placed standard cells, counted
in the final layout without fill, decap and taps (run ``second-base``):

=====================  ==============  ==============  ============  ==========
level                  logic groups    flop groups     spare cells   share
=====================  ==============  ==============  ============  ==========
tile                   20              9               274           1.67%
top                    62              24              826           1.68%
=====================  ==============  ==============  ============  ==========

At the top, nine logic groups and six flop groups are added beside the pilot
checker, so that with the grid's own groups there a change of release 1.2's
size finds its cells: the check of the spares counts those within 40 um of a
cell of the checker and asks for at least 90 gates and 21 flops (it found 264
and 60). A seventh flop group there takes the clock ahead of the root gate, for
a flop that must run while the subcarrier is disabled, as the flop of release
1.2's held ``STATUS`` read does. Repair buffers for such a change come from
the same logic groups. In the tile the detector and its sum take two more logic
groups and one more flop group. A larger share would crowd the tile, whose
cells fill 78% of its rows after routing, and the top's row channel, whose
tracks were the most crowded before any spare.

Places
~~~~~~

Each level's core is cut into equal cells, as many each way as the pitch goes
into the core's width and height, rounded, so that no sliver is left at an
edge. The pitch is 25 um for logic groups and 57 um for flop groups at the top,
which puts the row channel in one row of the flop grid, and 14 um and 20 um in
the tile. Every cell that holds a free standard-cell site gets one group. Sites
under placement blockages (the SRAMs' pin strips) are not free. Each site then
lies within its cell's diagonal of a group of each kind, which is the distance
bound:

=====================  =============================  =============================
level                  logic group                    flop group
=====================  =============================  =============================
tile                   12.02 x 13.64 um, 18.2 um      18.04 x 20.45 um, 27.3 um
top                    25.02 x 25.44 um, 35.7 um      60.05 x 57.24 um, 83.0 um
=====================  =============================  =============================

The distance is taken from a site to the middle of the group's cells. Within
its cell a group takes the free site with the least cell area around it (over
8 um by 8 um of the global placement, the groups already placed included),
less 0.01 for each um from the middle of the cell. Placed at the middle, the
top's groups crowded the row channel beside the checker and the root gate,
whose enable path then missed setup by 68 ps (run ``second-base``).

More groups stand where the control logic sits. At the top, the checker's nine
logic and seven flop groups each take a slice of its x span, in the row channel
or in the band above the tiles, where release 1.2's change was placed,
whichever is less filled. In the control block one logic group stands beside
the loop filter and one beside the APB block, one flop group on the gated clock
beside the settings receiver and one on ``pclk`` beside the APB block. One
logic group stands at the sequencer. In the tile, two logic groups and one flop
group stand beside the detector and the tile's error sum, along the north edge.
A group inside a fence joins the fence's group of cells, so that legalization
keeps it there. Legalization spreads a group that stands in a narrow channel
over some rows (the top's west channel is 3 um wide), so each group's middle
must stay within the bound of its planned place, and each spare within the
bound of its group's middle.

Connection, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a logic spare is tied to its group's ``TIELOx1``, and no output
is connected. A flop group's gate takes ``clk`` (or ``pclk``) where most of the
design's gates of that clock take it: below the root gate at the top, at the
clock pin in the tile. The seventh group at the checker takes ``clk`` at the
pin, so that the tree builds it into the always-on branch. The gate's enable is
tied to the group's ``TIEHIx1``, and its test enable is on ``scan_en``. Its four
flops take their clock from the gate, their data input from the same tie cell
and their scan enable from ``scan_en``. They are on the chains, which are
stitched through them by location as through every other flop.

The gate is held open, not shut, for three reasons. Its flops are then clocked
in function mode, so timing, the clock balance and the skew check treat them as
every other flop, and a flop taken by an ECO is already clocked within the skew
bound. They load a known value on every edge, so no unknown reaches the chains'
outputs in a four-state simulation. And equivalence proves them as registers of
constant value: with the gate shut their next state was their own, which
sign-off's equivalence check left undecided on 20 of the tile's 28 spare flops
(run ``second-base``). The cost is their clock power (section Power).

The spares are created after global placement, when the places of the logic
around them are known. The logic spares and the tie cells are kept from repair
and resizing (``set_dont_touch``), and so are the tie nets. The gates and flops
are not held, because the tree builder must build their branches like those of
every other gate. They are repaired, resized and balanced with the design's own
branches, and they stay through the tree, hold repair, routing and fill.

Power
~~~~~

A logic spare draws leakage only, because every input is constant. A flop group
toggles the gate's clock pin, its output and four flop clock pins on every
cycle of its clock, and loads a constant, so its flops' outputs never toggle.
The idle, half-load and full-load figures include the spares, and the run
record gives their share. The gated-flop share counts the spare flops as gated,
because they are behind gates; the check of the spares reports the share with
and without them, and the target is judged without. The utilization targets
leave the spares out.

Use in an ECO
~~~~~~~~~~~~~

A metal-only ECO takes the cells of the nearest groups. It disconnects each
used input from the tie net, connects it and the output to the changed logic,
and leaves the tie cell in place for the group's other spares. A flop's data
input is moved from the tie net to the new logic, and its output (``QN`` only,
so the logic absorbs the inversion) gains the new loads on the net that it
already drives, which keeps the chain's link to the next flop. The group's
gate has its enable moved from the tie net to the new enable, so its four
flops share that enable. The touched nets are then routed again incrementally.
The router may move neighbouring wires to make way (release 1.2 moved about
four for each changed net), which stays a metal-only change; where masks must
be held, the held nets are made special wires first, so that the router
cannot move them. The layout is signed off with the same limits and a ``[frozen]``
table that lists the spares taken.

Port budgets of the tile
------------------------

Every tile port meets a register or an SRAM of the top at its other end, so
each path between the levels is shared out between them as a fraction of the
period, counted from the clock at the tile's registers. The figures in ps below
are at 740.7 ps; at the 1.4 GHz grade each is 3.6% less:

======================================================  ========  =========  ===========
ports                                                   top       tile       mode
======================================================  ========  =========  ===========
``in_valid``, ``in_data``                               40%       60%        func
                                                        296.3 ps  444.4 ps
``in_cos``, ``in_sin``, ``in_clear``                    57%       43%        func
                                                        422.2 ps  318.5 ps
``in_inv_scale``, ``in_radius_sq``, ``in_clip_max``     30%       70%        func
                                                        222.2 ps  518.5 ps
``scan_in``                                             60%       40%        func
                                                        444.4 ps  296.3 ps
``out_rot_data``, ``out_dec``, ``out_dec_valid``,       55%       45%        func
``out_err_valid``, ``scan_out``                         407.4 ps  333.3 ps
``out_err``, ``out_rot_valid``                          70%       30%        func
                                                        518.5 ps  222.2 ps
every port                                              40%       60%        shift
======================================================  ========  =========  ===========

The stream goes straight into register 5 from input registers that stand
below the tile pins they drive, so 40% outside is ample. The broadcast and
the clear have one copy a column, which serves both tiles, so its wires to one
of them cross the other tile; they also go straight into registers, and the
tile keeps 43%. The top's share was 55% up to release 2.1; its use of
``in_cos`` there, 395.2 ps, is 2.3 ps over 55% of 714.3 ps, while the tile's
path has about 90 ps to spare, so release 3.0 moves 2% to the top. Each tile has its own settings copy next to its settings pins,
and the settings feed the slicer's multiplier on the way to register 8, so
the tile keeps 70% for them. The outputs leave the tile's registers directly
and run up to 200 um over the tiles to the north strip, so the top gets 55%.
The error sum then meets the column adder and the rotated valid the span
buffer's write side, so those two give the top 70%. In functional mode the
lower tile's scan chains start at the top's own scan inputs on the south edge,
whose budget comes first, so ``scan_in`` gives the top 60%.

The runs bear this out. The settings path (``in_inv_scale`` through the
multiplier to register 8) is the tile's worst path at sign-off, with +6.0 ps
of setup slack (``tile-three-lanes``). ``make flat-budgets`` measures the
top's use of every tile port in flat timing of the routed levels at SS, and
``make flat-timing`` the slack across the boundary. On the release 1.0 layout
the top took more than the shares of the first plan on six groups (the
broadcast 349 ps against 296 ps, the error sum 460 ps against 407 ps), and
the settings copies of the upper row stood 85 um from their pins
(``tile-budgets``). With the shares above and the copies next to their pins,
every group is within its share, the broadcast by 3.6 ps the closest. On the
abutted layout of release 1.1 the error sum is the closest, 490.9 ps against
518.5 ps, and the broadcast reads 378.5 ps against 407.4 ps
(``port-use-trace`` traces the broadcast's earlier rise to the tile's clock).

Speed grades
------------

From release 3.0 the block is laid out once and signed off at two grades: the
specification's 1.35 GHz (core period 740.7 ps) and a faster grade at 1.4 GHz
(714.3 ps), for a line rate 3.7% above 43.2 GBd. The grades differ only in the
core period. The func SDCs of both levels read it from ``CORE_PERIOD`` (in
ps), which each sign-off configuration sets, and the layout flows take the
faster grade's. Uncertainty, derates, the top's port delays in ps, the APB at
2.5 ns and scan shift at 100 MHz are the same at both grades. The tile's port
budgets are shares of the period (section Port budgets of the tile), so both
the tile's and the top's parts shrink by 3.6% at the faster grade.

Closure plan at 1.4 GHz
~~~~~~~~~~~~~~~~~~~~~~~

We read release 2.0's routed layouts at 714.3 ps first (sign-off's slack check,
run ``grade-1400``, trial 0). The tile missed by 10.1 ps on 67 of 3,828
endpoints (184 ps in all). Most are inside its own stages: the slicer's worst
coordinate and shell test (registers 8 to 9, 10 to 11), the rotator's
carry-save products and rounding (5 to 6, 6 to 7) and the detector (11 to 12,
12 to 13, 13 to 14). The other 26 are the settings inputs, whose tile share
shrinks from 518.5 to 500.0 ps: ``in_inv_scale`` into register 8 (12
endpoints, -5.0 ps) and ``in_clip_max`` into register 11 (14, -3.4 ps). The
top missed by 18.7 ps on 25 endpoints (251 ps in all), and the minimum period
of the 2.0 tile's view (725.3 ps) on its 16 clock pins. Its endpoints, grouped
by cause:

=========================================================  ==========  ==========
cause                                                      worst, ps   endpoints
=========================================================  ==========  ==========
tile error sums into the column sums (register 14 to 15)   -18.7       3
column clear of column 0 into the span's output word       -14.3       18
pilot checker's match counts                               -6.0        2
total error into the integrator (register 17 to 18)        -1.9        1
span write pointer into the pilot store's write enable     -1.2        1
reduction tree (registers 15 to 17)                        +1.9        0
tile outputs other than the error sum, into the top        +69.0       0
top into the tile inputs (broadcast, settings, stream)     +14.1       0
input ports into the input registers                       +15.7       0
settings copies (settings receiver and link)               +18.9       0
=========================================================  ==========  ==========

No miss is a port budget of the top and none is in the clock tree, so the
plan takes the 26.4 ps from the logic, in this order, each judged at placement
and global route before the next:

1. Synthesis and repair at 714.3 ps at both levels, with the same flows,
   floorplans and trees. Synthesis then maps the slicer's, rotator's and column
   adders' carries for the shorter period, and repair sizes and swaps Vt on
   the paths above. We expect the tile to close this way (it had +13.5 ps at
   740.7 ps, so its stages need about 13 ps each) and the top to close all but
   the column sums and the column clear.
2. Column sums: every failing path ends through a hold buffer on the column
   register's D pin (34 to 44 ps at SS), which the lower tile's shorter path
   asked for, while the upper tile's path sets setup. The error sum leaves the
   tile 143 ps after its clock, well inside the tile's share, so a change of
   shares would not move it. If the rebuilt top still misses, the hold padding
   is moved to the lower tile's side of the adder, or the column adder is
   restructured (equal result, same register). Hold at FF into the column
   registers is read with every such change.
3. Column clear: the clear register of column 0 drives every output-word
   register of its span slice (18 misses). If repair does not buffer it in
   time, the register is duplicated, one copy for each half of the slice,
   which the bench cannot see.
4. Vt: the top synthesizes from LVT and RVT only, and the block is at 19.3%
   SLVT (release 2.1). If the checker's compare or the loop's integrator
   still miss after step 1, SLVT is allowed on the top's repair, which
   the 35% limit leaves ample room for.

RTL may change only where the locked bench cannot see it, and every port and
the carrier loop keep their latency of 18 cycles.

Costs and side effects, with the limits they meet:

* SLVT: the tile rose from 22.9% to 24.4% in step 1 (run ``grade-1400``,
  trial 1), so the block stays near 20% against 35%. Each level is checked by
  ``make slvt-share-tile``, ``slvt-share-top`` and ``slvt-share-block``.
* Power: dynamic power grows with the clock, 3.7%, on every workload, so the
  idle and half-load ratios change little. Idle is mostly the APB, leakage and
  the always-on branch, whose share falls slightly. Extra SLVT adds leakage,
  which sign-off's power check reads from the final netlists at each grade. The
  ratios are measured at each grade's period (``make power GRADE=1350`` and
  ``GRADE=1400``), against 15% and 58%.
* IR drop: the current grows with the dynamic power, so the top's 1.87% and
  the tile's 0.16% (release 2.1) become about 1.94% and 0.17% against 2.2% and
  0.8%. Sign-off's ir check measures it at the faster grade's power.
* Insertion delay and skew: 637.6 ps and 95.7 ps at SS in release 2.0
  against 650 ps and 120 ps. The tree's structure, its Vt and its settings stay
  as they are. Repair buffers that land on clock paths, or a tile tree that
  grows, would eat the 12.4 ps left, so ``make flat-clock`` is read after
  every top run.
* Hold at FF: a period does not enter a hold check, but faster cells on the
  data paths shorten them. Release 2.0 had +1.59 ps at the top and +0.5 ps
  flat, on the settings receiver's active copy into the integrator. No hold
  margin may be given away at 1.35 GHz, so hold repair keeps its margins, and
  every run is read at FF before it is kept.
* Port budgets: the tile's and the top's shares shrink with the period. The
  top's use of ``out_err`` (495.6 ps in release 2.1) is near its share (500.0
  ps at 714.3 ps), and its use of ``in_cos`` (395.2 ps) is 2.3 ps over its
  55% (392.9 ps), where sign-off's slack on that path is +126 ps at the top
  and +94 ps in the tile. If the rebuilt top still uses more, the broadcast's
  split moves to 57% and 43% in the tile's constraints, configuration and the
  section Port budgets of the tile together. ``make flat-budgets`` is read
  at both grades after every top run.

Closure at 1.4 GHz
~~~~~~~~~~~~~~~~~~

Step 1 closed the tile at once and left the top unroutable, and the top's
closure needed three changes that the plan had not foreseen (run
``grade-1400``). The rebuilt top routed only after the router was called a
second time on its routed design, and its clock balance then delayed every
branch to one late branch: sixteen of column 3's output registers, which the
placer had left in the south strip, 190 um from their gate's other registers.
A placement step now moves such registers back to their gate's others before
the chains are stitched, the balance counts the rebuilt tile's own latency to
its latest register, and the broadcast gives the top 57% of the period. Steps
2 to 4 of the plan were not needed: no RTL changed for the grade, no share of
``out_err`` moved and the top still takes no SLVT. The figures of the final
layout at both grades are in the integration notes, section Speed grades.
