Bench coverage and mutants
==========================

The checks were run with ``signoff run signoff/twe_top.toml --only
lock,design,bench,coverage,mutants`` on commit ``9ba39b9`` of the RTL (the
pipelined partial sum and registered issue grant), in a fresh clone as CI
runs it. The default draw of mutants was used.

============================== ========= =======================
Figure                         Limit     Measured
============================== ========= =======================
Lines covered                  90%       100%
Branches covered               90%       99.27%
Mutants caught, all modules    26 of 30  28 of 30
Mutants caught, control logic  14 of 20  19 of 20
Bench time, twelve runs        40 s      33 s
============================== ========= =======================

Nine further mutants were set aside by the tool's own rule (a RAM's idle pins,
unused reads or scan mode) and redrawn.

Survivors
---------

Three mutants survived. None was reached by a stronger port-level test in the
time given to it, so each stays listed here as a weakness of the bench. The
reasons below come from reading the RTL, not from a run.

============================================== =====================================================
Mutant                                         Why no run sees it
============================================== =====================================================
``twe_walker_step``: ``s1_valid`` resets to 1  The phantom step in the first cycle after reset
                                               carries a thread that is not in flight, so its
                                               write-back and leaf are dropped. The value is redundant
                                               protection, and no port shows it.
``twe_mbist``: ``finishing`` set at a start    The staging memories' test then ends early, but the
                                               score table's test keeps the same length and the
                                               memory models have no faults, so BIST_RESULT and the
                                               busy time are unchanged. A faulty staging memory model
                                               would catch it.
``twe_walker_refill``: ``head_age`` bit 3      The first refill word after reset forces its bubble
resets to 1                                    after 8 cycles instead of 16. That costs at most one
                                               issue cycle once, which no figure of the bench resolves.
============================================== =====================================================

Earlier, with a second draw (``--seed 2``) on the bench before its paired
tags and cut forest packets were added, 23 of 30 were caught. That draw was
not run again on the present bench.
