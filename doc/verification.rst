Saar-CPR verification plan
==========================

The top-level testbench (``tb/cpr_tb.sv``) drives the ports of ``cpr`` only. It
checks every output word, with its cycle, against the reference model's cases
in ``tests/cases/``, which ``tests/gen_cases.py`` writes from
``model/cpr_model.py``. The model follows the specification and is cycle-exact
in the ``clk`` domain from the first word of a segment. The bench runs in
Verilator and in the four-state simulator.

Segments
--------

A run is one or more segments. Before a segment the bench programs its
settings and pilots over APB, enables the subcarrier if it is not enabled, and
waits 100 ``clk`` cycles after the enable write completes (the port is open
after at most 64). After a core reset with nothing to change it writes nothing
and reads ``INFO`` until the enable is in effect (0x304 at ``LANES`` = 3), then
waits as before. Cycle 0 of the segment is the cycle in which the first
traffic line is driven. Each segment starts from a clear, so the model runs it
from the cleared state.

Files
-----

For segment NAME (for example ``core_reset_1``):

======================  ==========================================================
file                    content, one line each, hexadecimal
======================  ==========================================================
``NAME.in.hex``         one line a cycle: 385 digits, bit 1536 the valid, bits
                        1535..0 the word (zero on invalid cycles)
``NAME.out.hex``        one line an expected output word: 8 digits of the cycle
                        in which ``out_valid`` is high with it, then 384 digits of
                        the word
``NAME.cfg.hex``        settings and scenario, one 32-bit value a line:
                        LOOP_GAIN, LOOP_FREQ, SLICER, CHECKER, the number of
                        traffic lines, the number of expected words, the event
                        cycle (or ffffffff), then 256 pilot words (entry 0 low,
                        entry 0 high, entry 1 low, ...), then the first line of
                        the repeated block, its length in lines and the number
                        of times it is driven (0, 0 and 1 without a block)
``NAME.ev.hex``         the settings written at the event cycle, if any:
                        LOOP_GAIN, LOOP_FREQ, SLICER, CHECKER
``NAME.status.hex``     optional STATUS samples: 8 digits of the sample cycle,
                        then 8 digits of the expected ``STATUS`` value
``NAME.decisions.hex``  every span decision that changes ``STATUS``: 8 digits of
                        the cycle whose ending edge applies it, then ``STATUS``
                        after it with the increments of the slip and lock-loss
                        counts in their fields
``NAME.pilots.hex``     optional pilot-store writes: 8 digits of the cycle, 8 of
                        the entry, then the high word and the low word
======================  ==========================================================

The digit counts are those of ``LANES`` = 3.

Words are checked at their cycle. Where a segment ends in a reset or a
disable, words expected in or after the cycle of that event may be missing,
and every word that does appear must still match.

A settings event at cycle C writes the four settings registers starting in the
first ``pclk`` cycle after ``clk`` cycle C. The model applies them at the first
span boundary at least 96 cycles after C, and the generator puts no span
boundary between C and C + 96.

Pilot writes
~~~~~~~~~~~~

A pilot write at cycle C writes the low word and then the high word of its
entry, starting in the first ``pclk`` cycle after ``clk`` cycle C. The bench
fails unless the high word's access ends by cycle C + 96, so the store is
written at some edge from C to C + 96. The model takes the write at one edge,
with the rule for entry 0 of the Saar-CPR specification (section Search and
lock), and the exact edge is not fixed at the ports.

The generator therefore runs the model twice, with every write at the edge that
ends cycle C and with every write at C + 96, and fails the segment unless both
runs give the same words, checker states and ``STATUS`` in every cycle. Each
read of an entry, and each compare with entry 0, gets the new value exactly
when the write came before it, so the two runs bound every landing in between.
Writes are at least 96 cycles apart, and no ``STATUS`` sample's window meets a
write's. In the ``pilots`` segments a write to entry 0 starts 15 cycles after a
word at span word 0 is taken, once the store has been read and compared for that
word, so the window ends before the next span's word 0. The writes took 46 to
60 cycles in our runs at both periods.

Repeated blocks
~~~~~~~~~~~~~~~

A block of B lines starting at line A can be driven R times, so that a long run
of traffic needs one copy of it in the files. Segment cycle s drives line s
before the block, line A + (s - A) mod B during the R copies, and line
s - (R - 1) B after them, and the expected output cycles are mapped the same
way. The generator only writes a block whose end leaves the model in exactly
the state in which its start found it, so the mapping is exact. It allows a
block only at full load, in a segment that ends normally and has no settings
event. The test case notes in ``tests/cases`` give the details.

STATUS samples
~~~~~~~~~~~~~~

At each cycle listed in ``NAME.status.hex`` the bench starts a ``STATUS`` read.
The read must end within 96 ``clk`` cycles and return the listed value. The
generator lists only cycles from which the model's ``STATUS`` holds for the
whole window, with 8 cycles to spare on both sides, so the time that the read
takes to cross to the core does not change the value. A longer stretch gets a
further sample every 128 cycles, so that a span decision that leaves
``STATUS`` as it was is read after as well. After a normal end ``STATUS``
holds until the next set-up, so its last value always has a sample.

A read clears both counts at the edge at which it samples them (from release 2.1),
so the listed value holds the slips and lock losses since the read before. The
generator finds the sample cycles on a model run without reads and takes the
values from a second run with a read at each of them. No decision falls inside
a window, so the edge at which the read samples does not change them either.

Every STATUS read
~~~~~~~~~~~~~~~~~

Each ``STATUS`` read in a segment without a repeated block is also checked
against ``NAME.decisions.hex``, the model's ``STATUS`` register, which shows a
decision at the same edge as the design. A read returns the fields after the
decisions that it has seen and, in each count, the increments of the decisions
since the read before it, up to 255. It has seen every decision applied at
least two cycles before it started and none applied after it ended. With the
monitors bound (below), the edge at which the checker sampled gives the number
of decisions exactly. A read that meets the clear at the end of a segment may
return 0. A segment without the file has no decision that changes ``STATUS``.

Where a segment ends normally, the counts that its reads returned, with those
of the first read after it, must equal the slips and lock losses of its
decisions. This sum holds wherever no count reaches 255 between two reads.

Interface checks in every run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the words themselves, the bench checks these outputs in every cycle:

* ``out_data`` is 0 at the start of a segment and holds its value while
  ``out_valid`` is low, up to the event that ends the segment.
* ``prdata`` holds its value between transfers, from the fifth ``pclk`` edge
  after ``presetn`` rises.
* Outside ``both_resets`` the first core reset is held until ``INFO`` has been
  read with the core in reset and the bus has then been idle for 6 ``pclk``
  cycles, so that ``prdata`` is watched while the APB side sees the core in
  reset.

Runs
----

Each run is one plusargs entry of the bench (``+test=NAME``). All runs
together stay under 40 seconds in Verilator.

==================  ============================================================  ===========
run                 what it does and checks                                       review
==================  ============================================================  ===========
``full``            sustained full load, random codebook symbols with phase
                    noise and a frequency offset, pilots at spacing 8; prints
                    ``FIGURE symbols_per_cycle N`` and is the full-load power
                    workload
``half``            valid on alternate cycles, same data; half-load workload
``idle``            subcarrier disabled, APB reads of local registers, STATUS     R1, case 4
                    and the pilot store continue; ``out_valid`` stays 0; idle
                    workload. ``INFO`` shows no settings copy right after a
                    write to ``CTRL`` and after a pilot low word
``enable``          disable and enable in mid-traffic: ``out_valid`` low within   R1
                    24 cycles of the write, which follows a settings write whose
                    copy is still in flight, and every word after the enable
                    checked. Before each enable every setting is written twice,
                    a decoy first, and CTRL follows at once. The words show the
                    second values. INFO shows the enable in effect within 64
                    cycles of the last INFO read with a copy in flight
                    (``enable_1``), and a STATUS read behind the copies reads 0
                    during the enable (``enable_2``). The disable of
                    ``enable_1`` follows a slip and a lock loss, and STATUS
                    reads 0 once it is over
``core_reset``      core reset alone in mid-traffic, with a non-zero integrator,  R2, R3
                    at its minimum length, after an odd and after an even number
                    of settings writes; settings read back; an input word in the
                    first cycle after the reset ends, and a STATUS read
                    (``core_reset_1``) or a pilot high-word write
                    (``core_reset_2``) in the first ``pclk`` cycle, which must
                    end with ``pslverr`` and leave the entry as it was. STATUS
                    is then read until it is served and reads 0.
                    ``core_reset_1`` is reset after a slip, a lock loss and a
                    failed TEST, which counts no loss. ``core_reset_4`` runs
                    with ``init_freq`` 0x012345 and ends in the core reset,
                    and ``core_reset_5`` follows it with ``CTRL.enable`` kept
                    and nothing written. Every decision is 0, so the phase
                    follows ``init_freq`` alone, and the words of both must
                    leave turned from word 4 on (release 3.0 restarted the
                    loop from 0 after the reset)
``apb_reset``       APB reset alone in mid-traffic at its minimum length; CTRL    R3
                    read back at its reset value in the first ``pclk`` cycle
                    after it, then INFO with the copy of the defaults in flight,
                    a pilot read and a STATUS read that wait for it, and the
                    settings; ``out_valid`` falls; reprogram and restart. A
                    second APB reset follows a slip and a lock loss
                    (``apb_reset_2``). There STATUS is the first access, in
                    the first ``pclk`` cycle after the reset, and it waits for
                    the copy of the defaults and reads 0
``both_resets``     both resets together at minimum length from a random start    R1
                    state, a STATUS read in the first ``pclk`` cycle after them,
                    then the default registers: no output unknown, no
                    ``out_valid``
``access``          a settings event taking effect at a span boundary             R7, R14
                    (``access_1``). All 256 pilot words written with their own
                    values and read back during full-load traffic (``access_2``,
                    one span driven 170 times, 22,152 cycles). The run fails
                    unless all 512 accesses end during traffic and at least one
                    of them waited for a checker read of the store
``search``          span search from word offsets 0, 1, 5 and 127, a slip after   R4, R15,
                    each lock, pilot spacing 3 in one of them. A fifth segment    case 3
                    loses lock over two spans without pilots, with a pause
                    behind the first miss, locks again after a slip, which
                    counts no slip, and loses lock again over two more spans.
                    Each segment ends in a core reset, held until a pilot
                    high-word write launched as it starts has ended with
                    ``pslverr``. The entry must keep its value, and STATUS, read
                    from the first ``pclk`` cycle after the reset until it is
                    served, reads 0
``slips``           slips of every quarter turn, each followed by a STATUS        R6, R9
                    sample of the slip count, a change of turn between
                    consecutive spans at pilot spacing 1, six slips in a row
                    in ``slips_1``, each read on its own, and full-scale
                    symbols with -128
                    coordinates. Words with -128 in every coordinate that
                    turns 1, 2 and 3 negate, in every symbol.
                    Points outside the shell in every lane, with each
                    coordinate first at the clip bound with either sign, at
                    ``radius_sq`` 32 and 200
``table``           phase held at 0x0000, quarter-turn steps through 0x4000, and  R5
                    a ramp through every table entry
``latency``         constant symbols at a phase offset; the bench finds the       loop
                    first output word whose rotation differs from word 0 and
                    fails if it is more than 20 words after it at full rate
``reset_sweep``     subcarrier disabled; the core reset asserted in each of 40    R14, C1
                    clk cycles from the setup phase of a pilot high-word write,
                    a pilot read and a STATUS read, and the APB reset likewise
                    across a pilot read and a high-word write, alone and behind
                    a settings copy. A write takes effect as a whole entry or
                    not at all, without ``pslverr`` it has taken effect, and the
                    first read after an APB reset gets its own result. The run
                    fails unless every outcome occurs. A pilot low word written
                    in the core reset ends without ``pslverr`` and is kept
``copy_sweep``      the traffic of ``access_2`` for 96 spans, with CHECKER
                    writes that change only ``miss_limit`` swept over span
                    boundaries. Every word is checked, and every copy must take
                    effect at the first span boundary after the core took it.
                    The run fails unless some copies are taken in the cycle of a
                    boundary, with and without an earlier copy waiting
``reads``           STATUS reads that clear the counts (release 2.1), in five
                    segments at ``miss_limit`` 1, with slips from quarter-turn
                    steps and lock losses from spans without pilots. Around
                    each decision a read aimed to reach the checker from one
                    cycle before it to one after it, back-to-back pairs and
                    single reads in mid-span, and reads of INFO, CTRL and pilot
                    words, STATUS writes and pilot rewrites while counts are
                    unread. ``reads_1`` leaves eight decisions unread, so that
                    a count climbs past 3. ``reads_2`` to ``reads_4`` end in a
                    disable, a core reset and an APB reset, each after a count
                    change that no read has returned, with a STATUS read behind
                    the disable and one in flight as each reset starts. The
                    reads' outcomes are printed. After a normal end the reads
                    must add up to the events. The run fails unless some read
                    samples one edge before a count change, at its edge and two
                    edges after it, one is held over it, an other access meets
                    unread counts and a read returns a count of 4 or more
``pilots``          pilot entries written over APB under traffic of noise-free
                    codebook points at one or two quarter turns, with STATUS
                    samples. ``pilots_1`` writes entry 0 in SEARCH over one
                    that never matches and must lock within three spans. In
                    ``pilots_2`` the stream changes entry 0 and slips, the
                    lock is lost, and entry 0 rewritten in SEARCH is found and
                    locked again. ``pilots_3`` rewrites entry 0 while locked,
                    loses the lock and finds the new entry after it.
                    ``pilots_4`` writes the 14 used entries of a table over
                    another's, one a span, and locks once eight are in
                    (2,370 cycles). Each outcome holds wherever a write lands
                    in its window (section Pilot writes)
==================  ============================================================  ===========

``make lanes`` runs ``core_reset`` and ``pilots`` on a copy of the RTL with
``LANES`` = 1 in ``build/``, with cases that the generator writes from that
copy's package (``CPR_PACKAGE``), at 0.7407 and 0.7143 ns, and then on a copy
with ``LANES`` = 3 at 0.7143 ns, which the bench's own runs leave out. Sign-off runs twelve
of the bench's runs and ``pilots`` is not one of them, so the ``access`` run
plays the ``pilots`` segments after its own. ``make bench-run RUNS=pilots``
runs them alone.

On release 3.0's RTL both runs fail, at ``LANES`` = 3 and 1 and at both
periods. ``core_reset_5`` leaves word 4 unturned (0x64006400 for 0x64fd64fd),
and ``pilots_1`` leaves the first word after the expected lock with the wrong
turn, because the search never finds the new entry 0. Run alone, ``pilots_2`` and
``pilots_4`` fail there in the same way. ``pilots_3`` passes, because release
3.0 also read entry 0 on entering SEARCH.

The ``search`` and ``slips`` segments, ``enable_1``, ``core_reset_1`` and
``apb_reset_2`` also compare ``STATUS`` with the model at the sample cycles of
their cases, the slip and lock-loss counts included. The generator fails a
segment unless every value that either count takes since the clear is sampled,
so each read returns at most one slip and one loss and each count is checked
after each event. It also fails unless each read returns the events since the
read before. ``search_5`` is sampled while the lock is held through a miss,
after it is lost, after it is found again with a new turn (no slip) and after
the second loss. Where a set-up disables the subcarrier after the traffic has
ended, ``STATUS`` is read before the write to ``CTRL``, right after it and
once the disable is over. The first read must return the model's value, with
the counts that no read of the segment returned, and the reads of the segment
must then add up to its events. The second read must return the first with
both counts 0, or 0, and the third 0.

Some cases cannot be seen at the ports, so the bench's own build binds
monitors into the RTL (``tb/cpr_probes.sv``). In every run they check that
each settings copy becomes active at the first span boundary after the core
took it, or at once while the input port is closed, and they count the pilot
accesses that waited for a checker read (``access``) and the copies taken in
the cycle of a span boundary (``copy_sweep``). They also give the edge at
which the checker samples each ``STATUS`` read, fail a read that samples at
the edge where the counts take a decision, and count the samples around each
count change (``reads``). A build without them, such as the one on the
netlists for power, runs the same bench without these checks, and
``copy_sweep`` and ``reads`` then fail.

Assertions in the RTL check that the broadcast cosine and sine stay within
-511..511 (R5), that every decision's squared norm is within ``radius_sq``
(R8) and that the applied turn changes only at the span origin (R6).

Status counts
-------------

Release 1.2 added the status counts by an ECO, and release 2.0 carries them in
the source, so the top bench in ``tb/`` and the cases are that release's. The
``search``, ``slips``, ``enable``, ``core_reset`` and ``apb_reset`` segments
check the counts in their ``STATUS`` samples after each slip and lock loss,
across a disable and across each reset alone, where the bench reads ``STATUS``
until an access is served and expects 0. A unit bench of the checker
(``tests/checker``) checks saturation at 255, an increment against a clear,
reads around a span decision, the definitions and the search after writes to
pilot entry 0 against a reference of its own, from random start states too, and
must catch 30 hand mutants. A read that meets a span decision is also checked
at the top, through APB and the link (``tests/status``, below).
``make unit-tests`` runs them.

Counts cleared by a read
~~~~~~~~~~~~~~~~~~~~~~~~

A ``STATUS`` read clears both counts at the ``clk`` edge at which it samples
them. The model's ``STATUS`` register does the same, two edges
after the model's own span decision, where the design shows it. A read that
samples at the edge where a decision reaches ``STATUS`` returns every field
from before it, and the decision's event goes to the next read. The checker
holds a read that reaches it in the cycle of a decision, so a sampling read
and an increment never meet at one edge, and the assertion
``no_count_at_read`` checks it. A read whose ``pslverr`` comes from the core
reset leaves the counts to the reset's own clear, which sets both to 0 whether
or not the checker sampled, so the outcome is the same in every case.

The checker bench's reference clears its counts at the edge at which each read
samples, before an increment of that edge, and keeps the events since the clear
and the counts that the reads returned. Every read is compared with it, and
where no read returned 255 the counts returned must add up to its events.

=================================  ============================================================
checker bench test                 what it shows
=================================  ============================================================
read clears the counts             a slip and a loss are returned by the next read, and a
                                   second read returns 0 in both
other accesses clear nothing       pilot-store reads and writes between the events and the
                                   read leave both counts to it
reads in every cycle around a      a slip and a loss with reads at every other edge from 7
decision                           before the decision to 8 after it, odd and even edges in
                                   turn, then a single read at each of those edges, with the
                                   events since the clear read back after each decision. The
                                   read held at the decision samples and clears once
clear meets an increment           as in release 2.0, and a read that samples at the edge of
                                   the clear returns the counts, which the clear then leaves 0
core reset meets a read            a read held over a decision, with the core reset one to
                                   four edges later. At one edge the reset drops the read
                                   before it samples, later the read samples first. Both
                                   counts are 0 after the reset
saturation                         without polling, 256 slips and then 256 lock losses with no
                                   read in between. The read returns 255, and the next counts
                                   from 0
random spans                       after each round the reads add up to the events
entry 0 written in SEARCH          a store write to entry 0 at edge W. A word that matches the
                                   new entry and is compared at W + 2 is not taken, one compared
                                   at W + 3 is. In other rounds a word that matches the old
                                   entry at W + 2 is taken. Each origin then locks
entry 0 rewritten while LOCKED     entry 0 written in mid-span at pilot spacing 1 and 8, then a
                                   lock loss. The first word compared in SEARCH matches the new
                                   entry and is taken
writes to other entries in SEARCH  words that match the new values of entries 1, 64, 127 and a
                                   random one are never taken, and a word that matches entry 0
                                   at the third edge after such a write is
entry 0 written during a clear or  a write to entry 0 started at every edge from three before a
a core reset                       clear to three after it, and from one before the end of a
                                   core reset to three after it. Entry 0 is read in the first
                                   cycle after the clear, or in the cycle after a later write.
                                   A word that matches the old entry is then passed over and
                                   the next one, which matches the new entry, is taken
entry 0 written with the core      the core clock stopped in SEARCH, as by the root gate, and
clock stopped                      entry 0 written. It is read on ``clk`` in the next cycle
                                   and held while the core clock stays stopped. After a clear
                                   that restarts the clock, a word that matches the new entry
                                   is taken and one that matches the old entry is not
=================================  ============================================================

The checker bench fails unless a read samples at the decision edge of a count
change, a read is held over one, a clear meets a read with counts unread, a
pilot-store access meets unread counts, the core reset drops a read and a read
samples counts shortly before the reset. It must catch ten further mutants:
release 2.0's logic of the counts (``release_2_0_counts``), a read that clears
nothing (``read_keeps_counts``) or not the lock losses (``read_keeps_losses``),
the counts' clock gate without the read (``read_clear_gated_off``), a clear one
edge late (``read_clears_late``) or at the start of the access
(``read_clears_early``), a clear from a pilot-store access
(``any_access_clears``) and one from a held read before it samples
(``read_clears_at_start_of_hold``), and ``read_not_held`` and
``read_clears_late`` again with ``no_count_at_read`` taken out, which the
bench's own checks must catch (``*_unasserted``). Five mutants, among them
``counts_gate_without_decision`` and ``read_not_held``, now stop at
``no_count_at_read`` before the bench reports.

In every test the bench also checks each read of the pilot store against its
cause: the counted pilot word written at that edge, the open access, or a read
of entry 0 owed after a clear, a return to SEARCH or a write to entry 0. The
read after a write to entry 0 must come in the first cycle without a pilot-word
read, clear or core reset, and the reference compares with the new entry from
the second edge after that read. Entry 0 is never read during a clear or a core
reset, and the read that either asks for must come in the first cycle after it.
The bench fails unless entry 0 is written in SEARCH, in LOCKED, during a clear
and with the core clock stopped, and one such read waits for a pilot-word read.
The bench's root gate takes its enable while ``clk`` is low, as the gating cell
does, and stays open outside the test with the core clock stopped. It catches release 3.0's fetch
condition (``no_refetch_after_zero_write``) and a compare of the written entry
widened to every entry (``refetch_on_any_write``), which reads entry 0 after
writes to other entries. It also catches a read of entry 0 during a clear
(``fetch_during_clear``), which holds a write to entry 0 back until after the
clear, and the held entry (``entry_zero_on_core_clock``) or the whole access
and fetch control (``fetch_control_on_core_clock``) on the core clock. The
first passed every seed of the bench before the read check covered clears, and
on the other two the test with the core clock stopped is the first to fail. On release 3.0's checker the tests of entry 0 written
in SEARCH and rewritten while LOCKED fail, and the read check fails at the
first write to entry 0. The writes to other entries pass there, because release
3.0 ignored every write.

The status bench (``tests/status``) expects each read to return the counts of
the decisions since the read before, checks that all reads add up to the
plan's slips and lock losses, and puts reads of ``INFO``, ``CTRL`` and pilot
words and ``STATUS`` writes between the reads. After the planned traffic,
twelve rounds each clear the subcarrier, lock, slip once and start a
``STATUS`` read, and ``rst_n`` falls 0 to 11 ``clk`` cycles after the link
accepted it. The checker samples in every round. At the first delays the read
ends with ``pslverr`` and 0, at the later ones it returns the slip, and in
every round a read while the reset is held ends with ``pslverr`` without
reaching the core, and ``STATUS`` reads 0 once served after the reset. The
bench fails unless both outcomes occur and some other access meets unread
counts, and each of these conditions is seen to fail in its script
(``+no_other_accesses``, ``+first_reset_delay=4``). It catches
``release_2_0_counts``, ``read_clear_gated_off``, ``read_clears_late``,
``any_access_clears`` and the two ``*_unasserted`` mutants besides
``read_not_held``.

Survivors of the mutant draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant draw on the top bench of release 1.2 left three mutants
alive: the first stage of the APB reset synchronizer without its reset, the
load of a rotator's symbol register stuck at 1, and the tiles' settings load
pulse inverted. The top bench does not see them, because its cases hold zeros
on invalid cycles, it does not check at which ``pclk`` edge the first access
after an APB reset is answered, and its monitors check the active settings but
not the tiles' copies. We gave each a bench of its own, and added a top-level
bench for ``STATUS`` reads that meet a span decision, which the checker unit
bench had covered without ``cpr_link``. All four run in ``make unit-tests``,
and each builds a copy of the RTL with its mutant, which must fail.

====================  ==============================================================  ==========================
bench                 checks                                                          mutants caught
====================  ==============================================================  ==========================
``tests/reset_sync``  ``cpr_reset_sync`` asserts with ``rst_n`` and releases at the   ``first_stage_not_reset``
                      second ``clk`` edge after it rises, for pulses of no edge up
                      to 44 edges and from random start states.
                      ``INFO.core_in_reset`` falls at the fifth ``clk`` edge, and a
                      read of ``CTRL`` that waits from the rise of ``presetn`` is
                      answered at the fifth ``pclk`` edge
``tests/tile_hold``   register 5 of every lane holds the last valid word through      ``symbol_load_stuck``,
                      invalid cycles and clears of 1 to 10 cycles, while new symbols  ``broadcast_load_stuck``
                      and a new broadcast arrive every cycle, and ``out_rot_data``
                      only shows rotations of words taken
``tests/settings``    with the port open, each tile's scale, radius and clip bound    ``active_loaded_inverted``
                      equal the active settings of the cycle before, and a copy
                      loads only on its column's clear or in the cycle after the
                      active settings loaded
``tests/status``      every ``STATUS`` read over APB on the whole block against a     ``read_not_held``
                      span-level reference of search, lock, slips and lock losses: a
                      request that reaches the checker before a decision reads every
                      field from before it, one in the decision cycle or later every
                      field after it
====================  ==============================================================  ==========================

The status bench sends codebook points at phase 0, so that the loop stays at
phase 0 and every pilot decision is known, and turns each span by a chosen
quarter turn. Its plan has a slip in about half of the locked spans and loses
lock at every miss limit from 1 to 3. Each span's read is aimed at the
decision cycle, moved by up to two cycles from span to span, and further reads
fill the time between. A run fails unless some read reached the checker in
the cycle of a decision that changed a count. The hold and settings benches
fail on coverage too, when no clear meets new symbols and when the active
settings never change with the port open. Each coverage condition is seen to
fail once in its script. Every one of the four benches also runs once in the
four-state simulator, and the reset bench from random start states of the
synchronizers as well.

Release 2.0's draws left seven mutants alive on the tile and three on the top.
Two of the top's are release 1.2's (``first_stage_not_reset`` and
``active_loaded_inverted``) and are caught as before. Six hold the load of one
register 5 group stuck at 1 in one lane: lane 0's sine, lane 1's symbol and
sine, lane 2's cosine and sine on the tile, and lane 1's symbol in the tile of
column 4, row 0 on the top. The top bench cannot see these, for the reason
given above. The other two hold bit 9 of lane 0's squared norm at 0 and the
tile's registered clear at 0.

Bit 9 changes a decision only when the squared norm N is 512 or more and the
radius lies below N by at most 512. Every norm from 512 to 1023 has the bit
set, so the whole upper half of the radius range is exposed. The tile's clear
drops every word in the valid pipeline and opens every stage's clock gate.
``in_clear`` in cycle m clears the valid pipeline at edge m + 2, so the word
offered in cycle m + 1 is dropped too. At the top the clear always comes with
the input port closed and clears the north strip as well. We expect that this
is why the top bench does not see a tile that keeps its words, but we have not
checked it.

A mutant that is confined to one lane or one tile is built from copies of the
rotator or the slicer with a parameter, which the copies of the tile and the
top set in that instance alone. The other lanes and tiles keep the real logic.

=====================  ==============================================================  ========================================
bench                  checks                                                          mutants caught
=====================  ==============================================================  ========================================
``tests/tile_hold``    as above, with each register 5 group of each lane checked on    ``lane0_sine_load_stuck``,
                       its own                                                         ``lane1_symbol_load_stuck``,
                                                                                       ``lane1_sine_load_stuck``,
                                                                                       ``lane2_cosine_load_stuck``,
                                                                                       ``lane2_sine_load_stuck``
``tests/settings``     as above, and register 5 of every lane of every tile changes    ``column4_row0_lane1_symbol_load_stuck``
                       only at an edge where its tile takes a valid word. Half of the
                       disables and core resets come in a stretch of invalid words,
                       so that the clear meets symbols that no tile has taken
``tests/tile_shell``   every lane's decision against the reference model, one word a   ``lane0_norm_bit9_stuck_low``
                       cycle: each squared norm that a D4 point with coordinates up
                       to 31 reaches, at the radius just below it and at the norm
                       itself, or at 1023 for norms above 1023, then full-scale
                       coordinates and random words, rotations, scales and radii
``tests/tile_clear``   a clear of each length from 1 to 10 cycles, at each offset      ``clear_stuck_low``
                       into a burst of 16 words, drops exactly the words that it
                       meets at ``out_rot_valid``, ``out_dec_valid`` and
                       ``out_err_valid``, and every stage clock passes the clear's
                       edge. Random traffic with clears follows. From random start
                       states, the first clear empties the pipeline
=====================  ==============================================================  ========================================

The shell bench also fails on a case file with one wrong decision and on an
empty one, and the clear bench fails on coverage when no clear drops a word.
The settings bench fails on coverage when no clear meets new symbols at a tile
input. The clear bench's random start run is seen to fail on the
``clear_stuck_low`` copy. Both new benches run once in the four-state
simulator.

The draws on the third base, whose ``cpr_checker`` clears the counts on a
``STATUS`` read, leave the tile's seven survivors of release 2.0 and the top's
three, and one more at the top: bit 2 of the slip count's increment held at 0,
so that the count goes from 3 back to 0. The bench run ``reads`` catches it in
``reads_1``, where a read returns five slips, but sign-off draws only on the
twelve runs that the design names, and none of them fails on it. The checker
bench catches the copy ``slip_increment_bit2_stuck_low`` in its saturation
test, and ``make mutant-benches`` runs the checker bench with the others.

Power workloads
---------------

``full``, ``half`` and ``idle`` give the activity for full-load, half-load and
idle power. Sign-off takes full-load power from ``full``.
The project's power scripts (``make power``) run these three on the final
netlists and their parasitics, the tile's inside the top's, over 256 cycles
of steady traffic each, with every pin's activity taken from the simulation.
Each workload is reported as standard-cell, clock-tree and SRAM power, at SS
(0.63 V, 100 C), where the targets are judged, and again at TT for
information. The SRAMs have a typical view only, so their figures are
estimates at both corners. The table goes to ``build/power/GRADE/power.txt``,
where ``GRADE`` (1400 or 1350) sets the clock period of the workloads.

* Idle power is the standard cells with the clock tree, SRAMs left out,
  against the same at full load, and must not exceed 15%.
* Half-load power is the total with the SRAMs against the full-load total,
  and must not exceed 58%.

The check also fails on a cell without a Liberty view, on a report line that
it cannot read and when less than 95% of the pins take their activity from
the simulation. ``make power-fault`` shows both figures failing on the
full-load activity, the idle figure failing with free-running clock pins, and
the check stopping on a spoiled report line.

Checks of our own on the layout
-------------------------------

Sign-off has no figure for these, so scripts of ours measure them, and each is
seen to fail once on a bad input:

======================  ================================================  ===============================
check                   what it measures                                  make targets
======================  ================================================  ===============================
scan shift              a pattern through every chain of both levels      ``scan-shift-tile``,
                                                                          ``scan-shift-top``
four-state reset        no control output unknown after both resets, on   ``reset-4state``,
                        the RTL, the synthesized and the final netlists   ``reset-4state-final``
spare cells             every planned spare in the final layout, inputs   ``spares``, ``spares-fault``
                        tied, outputs unloaded, distance bounds, spares
                        near the pilot checker
spares after an ECO     the spares that a metal-only ECO took, the        ``spares-eco``,
                        others untouched, none moved since the start      ``spares-fault``
                        layout, distances to the free spares
flat timing             setup and hold of both routed netlists as one     ``flat-timing``, ``flat-fault``
                        hierarchy, both modes, SS and FF
flat clock              insertion delay and skew over every ``clk`` sink  ``flat-clock``, ``flat-fault``
                        of the top and the 16 tiles
tile port budgets       the top's use of each tile port in flat timing    ``flat-budgets``, ``flat-fault``
                        against the share that the tile's constraints
                        leave it, at SS
figures                 SLVT share on the final databases of each level   ``figures-tile``, ``figures-top``
                        and of the whole block, gated flops, utilization  (``slvt-share-block``)
power                   idle and half-load power against full load        ``power``, ``power-fault``
loop latency            the bench's latency run against 20 cycles         ``loop-latency``,
                                                                          ``loop-latency-fault``
======================  ================================================  ===============================

After a metal-only ECO the check reads the ECO'd top, the table of taken
spares that the ECO writes and release 2.0's final top as the start. Each
input that the table lists must have left its group's tie net for a net with
a driver, the other inputs stay on the tie, and the output must have a load.
A taken flop must still reach the scan chain. Every other spare stays tied and
unloaded, every spare keeps its master, place and orientation, and every pin
that the table leaves alone keeps its start net. The report lists the taken
spares by kind and by group, the free spares near the pilot checker and, for
each kind, the farthest free site from a free spare of that kind. These
distances are figures only, because a taken spare is expected to leave its
kind's bound. ``make spares-eco-fault`` shows the check failing on a taken
input put back on the tie net and on a taken spare moved by 20 sites.

Release 2.1
-----------

Release 2.1's tests lived in the patched copy (``eco/status_clear.patch``),
whose own verification plan added the bench run ``reads`` and the read-clear
cases of the checker and ``STATUS`` unit benches. From release 3.0 they are in
the source and run with the rest (``make test``, ``make unit-tests``). At
release 2.1's commit, ``make eco-test`` and ``make eco-unit-tests`` run them in
``build/cpr_eco/src``. On release 2.1's ECO'd top,
``make eq-eco`` proves the final netlist equal to the patched RTL with the
spares in, ``make spares-eco`` checks the taken spares, ``make eco-layers``
lists the masks that changed and fails where a held one changed, and ``make
eco-checks`` runs the scripts of the table above on the ECO'd top. Sign-off's
``[frozen]`` table in ``signoff/cpr_eco.toml`` holds the base layers, pins,
outline and clock tree against release 2.0's final top.
