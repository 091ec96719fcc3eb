Walker thread count
===================

The thread count of ``twe_walker`` was set from the cell count at the first
synthesis, as the specification asks: the value from 8 to 24 that comes
nearest 27,000 cells per walker. Both syntheses used ``make walker-synth``
(RVT, hierarchical, slow corner, adders left to ABC) on the same RTL, with
only the default of ``THREADS`` changed.

======== ================= ============== ====================
THREADS  Cells with macros Flip-flops     Standard-cell area
======== ================= ============== ====================
16       29,961            6,841          4,158.6 um2
8        28,951            6,632          4,026.3 um2
======== ================= ============== ====================

Thread contexts are a small part of the walker. Most of its flip-flops are
the pipeline registers, the two refill buffers, the root table and the
per-slot sums, so halving the contexts saves only 1,010 cells. Eight is still
the nearest value to 27,000, and the walker is 7% above the estimate with it.

The bench was run with both values (``make tb-run``). All twelve runs passed
with both. One figure differed:

======== ============================== =================================
THREADS  ``cycles_per_document``        ``bank0_cycles_per_document``
======== ============================== =================================
16       252.32                         277.70
8        252.57                         251.79
======== ============================== =================================

With 16 contexts a parity group has eight threads, enough to issue every
cycle on its own, so one group can run ahead while the other waits for its
next slot. The bank that the lone group reads is then never free, and refill
words force issue bubbles in the forest that reads only one bank. With four
threads a group cannot fill the issue slot alone, so both groups stay active
and both banks have free cycles. ``THREADS`` is therefore 8.

The figures in this table lie below 256 because the bench's window then
opened at the take of score 32, which finishes together with score 33 in the
other parity group, so the window held 62 documents of work over 63
intervals. The window now covers whole document pairs, and at 8 threads the
bench reads 255.81 for the workload and 255.62 for the one-bank forest.
