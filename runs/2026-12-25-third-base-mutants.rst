Third base: mutant draws
========================

Release 3.0 carries release 2.1's read-clear of the ``STATUS`` counts in the
source (commit 893df89, ``cpr_checker`` only). We ran sign-off's mutant check
alone on both levels of 68bc258, with the default draw and four cores:

.. code-block:: sh

   signoff run signoff/cpr.toml --only mutants --out OUT -j 4
   signoff run signoff/cpr_tile.toml --only mutants --out OUT -j 4

The check reads only the sources and the bench, so neither run needed
``CORE_PERIOD`` in the environment, and neither set it. Both ended with
``SIGNOFF PARTIAL`` and the mutant check passed.

Figures
-------

=====  =======  ==================  ========  ==========  =====  ======
level  draw     caught              survived  equivalent  bar    time
=====  =======  ==================  ========  ==========  =====  ======
top    all      29 of 30, 96.7%     1         2           85%    608 s
top    control  17 of 20, 85.0%     3         0           70%
tile   all      29 of 30, 96.7%     1         1           85%    124 s
tile   control  14 of 20, 70.0%     6         0           70%
=====  =======  ==================  ========  ==========  =====  ======

The tile's sources did not change, and its draw and survivors are release
2.0's. The top's draw is the one that release 2.1's ``make signoff`` gave on
the ECO's patched copy, survivor numbers included::

   note: survivor 96 (control): rtl/cpr_checker.sv:386: bit 2 of 'slip_count + 8'd1'
   stuck at 0 in 'slip_count <= slip_count + 8'd1;', in the logic of u_checker.slip_count
   (Yosys's $mux, pin B, bit 2 of 8)

==============================  ============  ================  =====================
draw                            release 2.0   release 2.1       third base
                                (base top)    (ECO'd top)
==============================  ============  ================  =====================
top, survivors                  15, 106, 107  15, 96, 106, 107  15, 96, 106, 107
tile, survivors                 7             7                 the same 7
==============================  ============  ================  =====================

Mutant survivors
----------------

Survivor 96 is new to the source. With bit 2 of the increment held at 0 the
slip count goes from 3 back to 0, which shows only when four slips pass
between two ``STATUS`` reads. Sign-off draws on the twelve runs that the
design names, and none of them fails on it. The top bench's ``reads`` run,
which is not among them, does. Built by hand on a copy of the RTL with the
mutant, it stops in ``reads_1``, and on the RTL it passes::

   BENCH FAIL reads: reads_1 decision 20, after other accesses: STATUS reads 02011c01
   from cycle 3606 to 3643, the model 02051c01

   reads: 18 other accesses with counts unread, 11 back-to-back pairs, largest count returned 5
   BENCH PASS

Release 2.1's draw on the patched copy left the same mutant, and no unit bench
answered it then.

The checker bench now builds a copy of ``cpr_checker`` with
``slip_count <= (slip_count + 8'd1) & 8'hFB``, which reproduces the mutant,
and must fail on it. Its saturation test, 256 slips with no read in between,
catches it. No other test of the bench does, because the random spans never
leave four slips unread. ``checker`` joins ``MUTANT_BENCHES``, so that CI runs
it, which adds about 15 minutes to CI's step of those benches.

Each survivor is caught by a unit bench on a copy of the RTL that reproduces
it. The others use the copies that release 2.0's survivors were given:

===========  =========================================================  =================================================
survivor     mutant                                                     caught by
===========  =========================================================  =================================================
top 15       ``u_apb.u_reset_sync.first_stage`` never reset              ``tests/reset_sync`` (``first_stage_not_reset``)
top 96       bit 2 of the slip count's increment stuck at 0             ``tests/checker``
                                                                        (``slip_increment_bit2_stuck_low``)
top 106      rotator load stuck at 1, column 4 row 0, lane 1 symbol     ``tests/settings``
                                                                        (``column4_row0_lane1_symbol_load_stuck``)
top 107      ``u_link.active_loaded`` inverted                          ``tests/settings`` (``active_loaded_inverted``)
tile 25      slicer ``norm[9]`` stuck at 0, lane 0                      ``tests/tile_shell`` (``lane0_norm_bit9_stuck_low``)
tile 90      rotator load stuck at 1, lane 0 sine                       ``tests/tile_hold`` (``lane0_sine_load_stuck``)
tile 102     rotator load stuck at 1, lane 2 sine                       ``tests/tile_hold`` (``lane2_sine_load_stuck``)
tile 105     rotator load stuck at 1, lane 1 symbol                     ``tests/tile_hold`` (``lane1_symbol_load_stuck``)
tile 106     the tile's ``clear`` stuck at 0                            ``tests/tile_clear`` (``clear_stuck_low``)
tile 107     rotator load stuck at 1, lane 1 sine                       ``tests/tile_hold`` (``lane1_sine_load_stuck``)
tile 108     rotator load stuck at 1, lane 2 cosine                     ``tests/tile_hold`` (``lane2_cosine_load_stuck``)
===========  =========================================================  =================================================

``make mutant-benches`` ran the six benches on the RTL of 68bc258 with this
change. Each passed on the RTL and failed on every copy:

.. code-block:: text

   ok    mutant first_stage_not_reset caught by seed 1: rst_n_sync 1 after clk edge 1 of the release, 4 edges held
   ok    mutant active_loaded_inverted caught by seed 1: cycle 234: tile 0 settings copy loads with neither a clear nor ...
   ok    mutant column4_row0_lane1_symbol_load_stuck caught by seed 1: cycle 3735: tile 4 lane 1 register 5 loads symbol ...
   ok    mutant lane0_sine_load_stuck caught by seed 1: cycle 151: lane 0 register 5 sine 35f, last word taken with 315
   ok    mutant lane1_symbol_load_stuck caught by seed 1: cycle 151: lane 1 register 5 symbol b67d17cd, last word taken ...
   ok    mutant lane1_sine_load_stuck caught by seed 1: cycle 151: lane 1 register 5 sine 35f, last word taken with 315
   ok    mutant lane2_cosine_load_stuck caught by seed 1: cycle 151: lane 2 register 5 cosine 26d, last word taken with 07e
   ok    mutant lane2_sine_load_stuck caught by seed 1: cycle 151: lane 2 register 5 sine 35f, last word taken with 315
   ok    mutant lane0_norm_bit9_stuck_low caught: cycle 527: case 511 lane 0 decision (0, 16, 0, 16), the model gives ...
   ok    mutant clear_stuck_low caught by seed 1: cycle 147: out_rot_valid 1, expected 0, the word was cleared; ...
   ok    mutant slip_increment_bit2_stuck_low caught by saturation

The six benches passed 10, 8, 13, 7, 10 and 35 items, with none failing, in
18.2 minutes. The checker bench alone took 15.0 minutes.

Sign-off still lists these survivors, because its count comes from the top
bench alone.

Not run
-------

- No whole sign-off run, and no layout target. The draws are those of the
  default seed only.
- The status bench (``tests/status``) was not run. No survivor needs it, so it
  stays out of ``MUTANT_BENCHES``.
- The grade configurations (``cpr_1400.toml``, ``cpr_tile_1400.toml``) were
  not drawn. They read the same design and bench.
