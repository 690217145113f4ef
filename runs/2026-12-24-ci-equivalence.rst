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
  ``presetn`` held for the minimum core reset of 32 cycles. This is the claim
  that the specification makes of the block, whose behaviour is defined from
  reset.
* A failed proof prints the checker's version, the md5 of both netlists, the
  report's reasons and the end of its log, so that a CI log shows what was
  read.

=====  ================================  ==========  ==========
level  claim                             before      after
=====  ================================  ==========  ==========
tile   from any power-up state           8 s, pass   
tile   from 8 cycles of ``in_clear``                 21 s, pass
top    from any power-up state           18 s, pass
top    from 32 cycles of both resets                 57 s, pass
=====  ================================  ==========  ==========

The fault run (one gate swapped in the tile's synthesized netlist) still ends
as not equivalent under the new claim. Whether the new claim passes on the CI
host is only known from its next run.
