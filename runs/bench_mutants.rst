Bench coverage and mutants
==========================

The checks were run with ``signoff run signoff/twe_top.toml --only
lock,design,bench,coverage,mutants`` on four cores with the default draw of
mutants, measured on the working tree of 2026-12-22. The RTL was not changed.
The testbench now judges the steady-state rates that it used to print only.
The figures before the change come from the same draw on the same day.

============================== ========= ========== ==========
Figure                         Limit     Before     After
============================== ========= ========== ==========
Lines covered                  90%       100%       100%
Branches covered               90%       99.52%     99.52%
Mutants caught, all modules    26 of 30  28 of 30   28 of 30
Mutants caught, control logic  14 of 20  19 of 20   20 of 20
Bench time, twelve runs        40 s      9.4 s      11.6 s
============================== ========= ========== ==========

The bench time is the sum of the simulation wall times of the twelve runs in
the bench check. The machine was shared, with a load average near 9. The same
twelve runs take 35.5 s through ``make tb-run``, whose build is not optimized.
Nine mutants were set aside by the tool's own rule (a RAM's idle pins, unused
reads or scan mode) and redrawn.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 597 s
           note: survivor 4 (all): rtl/twe_walker_step.sv:28: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_walker3.u_step.s1_valid
           note: survivor 22 (all): rtl/twe_mbist.sv:97: the value after 'if (last_op) begin' inverted in 'else if (start) begin', in the logic of u_mbist_stage.finishing

Refill bubble age
-----------------

Mutant 105 had been read as a reset value of ``head_age``. The tool's line
places it on pin A of the reset multiplexer, which is the value taken outside
reset, so bit 3 of ``head_age`` is inverted in every cycle. A refill word that
waits then forces its bubble after 7 cycles instead of 15. A word that the
pipeline would have let through in a free cycle between the 8th and the 15th
costs an issue cycle. The drawn mutant sits in walker 1, bank 1.

The Walrus-TWE specification, section "Throughput", allows no bubble in
steady state. Every walker of the workload, virus and bank0 cases takes the
same steps per document (256, 268 and 256), so each of these runs now fails
when its steady-state figure exceeds those steps. The mutation was applied by
hand in a copy of the repository, once in the drawn buffer alone and once in
all eight buffers.

=========================== ===== ======= ====================== ==================
Figure                      Limit Without Walker 1, bank 1 alone All eight buffers
=========================== ===== ======= ====================== ==================
cycles_per_document         256   255.81  256.05, fails          256.03, fails
virus_cycles_per_document   268   268.00  268.00                 268.98, fails
bank0_cycles_per_document   256   255.62  255.62                 255.62
=========================== ===== ======= ====================== ==================

.. code-block:: text

   105,control,caught,test=workload,"rtl/twe_walker_refill.sv:88: bit 3 of the value after 'head_age <= 4'd0;' inverted in 'if (reset) begin', in the logic of u_walker1.g_feature[1].u_refill.head_age (Yosys's $mux, pin A, bit 3 of 4)"

The margin is small. With the mutation in one buffer at a time, the checks
catch three of the eight buffers (walker 1 bank 1 in workload, walker 0 bank 0
and walker 3 bank 0 in virus), so another draw may still leave one of the
other five. The coverage report also shows that the branch in which
``head_age`` holds at 15 is never taken, so no run makes a word wait long
enough for the forced bubble itself. A case that keeps one bank busy for more
than 16 cycles in a row is still missing.

Survivors
---------

Two mutants survive, and no port-level test can reach either of them in this
draw.

``twe_walker_step``: ``s1_valid`` resets to 1
  The mutant starts a phantom step in the first cycle after the walker's
  reset. Its thread tag is not valid, so only a leaf can reach a port. A leaf
  would add a score and a count to slot 0, and the first document in that
  slot would then score wrong. Whether the step ends at a leaf depends on the
  node window, which comes from banks that were disabled through the reset.
  The bank models drive unknown data then, and the mutant runs resolve it to
  fixed values per bank. For walker 3 these give a header with six
  thresholds and bitmap 0xaad7. A leaf would need the feature to exceed
  0xe490 and not to exceed 0x5846 at once, so the step is a node step for
  every feature value and is dropped. With the mutation applied by hand to the
  RTL and the bench built by ``make tb-build``, which resolves the unknown
  data differently, 5 of the 12 runs fail with a wrong first score or a
  slot 0 that never completes (8 of 12 with the mutation in all four
  walkers). No input reaches the banks'
  outputs during reset, and the bench must not refer inside the design.

``twe_mbist``: ``finishing`` set outside a start
  The mutant inverts the next value of ``finishing`` in every cycle without
  a start. The staging memories' done flag then rises two cycles after the
  start, but their March test still runs to its end and their fail flag is
  unchanged. BIST_RESULT is taken only when the score table and all four
  walkers are done as well. The score table's test has the same length, and
  the walkers start two cycles later, so the result and the busy time are
  the same for every input. A staging memory model with a stuck bit in word
  0x35 was tried in the copy. BIST_RESULT read 0x7 after each test both with
  and without the mutant, and the test took 2,475 to 2,645 cycles in both. A
  fault-injection run would therefore not catch this mutant, and none was
  added.

Not run
-------

Gate-level simulation and the other sign-off groups were not part of this run,
and neither was a second draw of mutants. The per-buffer figures and the
fault-injection trial come from hand-applied changes in a copy of the
repository, not from the tool.
