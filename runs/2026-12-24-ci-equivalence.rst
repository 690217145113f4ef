CI of release 2.0: the tile's equivalence proof without an answer
=================================================================

CI of commit 08492b6 failed one of its 25 steps. The tile's proof against the
RTL ended after 49 s with no answer (exit 2)::

    eq: cpr_tile against build/cpr_tile/stages/6_final.odb: exit 2 after 49 s, 0 expected
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, if there is one: without it the candidate may start in a state that
    the golden lacks, as a state machine in another code does

The top's proof did not run, because the same step stops at the first failure.
Every other step passed.

Diagnosis
---------

The same commit's tile proved here in 8 s, three times side by side and three
times more with twelve busy loops loading the machine. Clean clones at two
paths and with the tile flow on 4 and 8 threads all gave release 2.0's final
tile DEF (md5 646b2d5d262e). The CI host's log prints neither the checker's
version nor the netlist that it read, so it is not known whether that host
built another netlist or ran another checker. The cause was not found.

Both proofs started from any power-up state. A register that synthesis codes
differently from the RTL can then power up in a state that the RTL lacks, and
the checker's advice names that case.

Fix
---

* Each proof now starts from the level's reset: the tile's ``in_clear`` held
  for the 8 cycles that the sequencer applies it, and the top's ``rst_n`` and
  ``presetn`` applied at once, since with two clocks the checker counts no
  ticks of a reset. The specification defines the block's behaviour from
  reset.
* Synthesis now writes its inner stages beside each netlist, and each proof
  reads a copy of them as hints, which guide the search for the registers'
  relation and are not taken as proof. The proofs had searched unguided. The
  stages leave the netlists unchanged: a clean clone built with them gave
  release 2.0's final DEFs (top 79f4dfe818ac, tile 646b2d5d262e).
* A failed proof prints the checker's version, the md5 of both netlists, the
  report's reasons and the end of its log, so that a CI log shows what was
  read.

=====  ================================  ==========  ===========
level  claim and search                  wall time   verdict
=====  ================================  ==========  ===========
tile   any power-up state, unguided      8 s         equivalent
tile   8 cycles of ``in_clear``,         21 s        equivalent
       unguided
tile   8 cycles of ``in_clear``, hints   6 s         equivalent
top    any power-up state, unguided      18 s        equivalent
top    both resets, unguided             57 s        equivalent
top    both resets, hints                46 s        equivalent
=====  ================================  ==========  ===========

The fault run (one gate swapped in the tile's synthesized netlist) still ends
as not equivalent under the new claim and with the hints. Local CI of 27ba038,
with the reset claim but before the hints, passed all 25 steps in 19.9
minutes. Whether the new claim passes on the CI
host is only known from its next run.
