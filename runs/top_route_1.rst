Top route and first sign-off run
================================

The top was taken from its clock step (`top_cts_2`_) through global route,
detailed route, fill, the final database and the GDS with ``make top-route``
and ``make top-final`` (4 threads), on the views of the walker of
`walker_route_1`_, whose GDS is merged into the top's. The sign-off command
was then run with every check (``signoff run signoff/twe_top.toml --record``).
Timing rests on the typical-only SRAM views with a 10% derate, so every slack
below is an estimate.

Flow
----

Global route had no overflow. Its repair buffered 137 long nets to the east
walkers along routes that cross the walkers on M7, and the flow's
legalization, which keeps a cell within 27 um, failed on 39 of those buffers
(DPL-0036). ``flow/twe_top/grt_pre.tcl`` raises the limit for that step.
The value given there is read in microns, so the limit became 4,000 by
500 um instead of the intended reach of about 100 um::

    [INFO DPL-0005] Max displacement: +/- 74074 sites horizontally, +/- 1851 rows vertically.

Detailed route took 1 h 55 min at 4 threads (13.9 GB peak)::

    [INFO DRT-0199]   Number of violations = 8339.   (first pass)
    [INFO DRT-0199]   Number of violations = 804.    (first optimization)
    [INFO DRT-0199]   Number of violations = 449.
    [INFO DRT-0199]   Number of violations = 0.

The band is 85.8% full after global route. Of its 24,908 cells, 4,302 are
hold buffers, and 2,050 of the first repair's chains end on a scan input,
because the chains were stitched by location before the tree existed.

Sign-off
--------

============================ ================== ==================================
Figure                       Limit              First run
============================ ================== ==================================
Setup slack, func, SS        0 ns               +25.3 ps
Hold slack, func, FF         0 ns               +0.9 ps
Hold slack, shift, SS        0 ns               -350.8 ps (fails)
Static drop, VDD             1.8%               1.485%, at walker 1
Static drop, VSS             1.8%               1.068%
Power, virus run at SS       (none)             101.96 mW, 97.16 mW of it in macros
Mean clock arrival, clk, SS  (none)             489.3 ps
Port register skew, clk, SS  50 ps              34.4 ps
Clock pin slew at TT         60 ps              120.5 ps (fails)
Cell area, placed cells      (none)             3,547.9 um2, 24,908 cells
Router markers, DRC          none               none; the deck passed
============================ ================== ==================================

The run ended ``SIGNOFF FAIL twe_top (not signed off): 24 passed; failed:
gatesim, slack, clocks, electrical, levels``. The other checks passed,
among them bench, coverage (100% of lines, 99.5% of branches), mutants,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc and lvs. DRC ran on 233 of the die's 1,161 windows, as the command
draws them.

Misses and their causes
-----------------------

* ``gatesim``: all 24 runs from random starts stop at an assertion of the
  walker's RTL, which the top's bench simulates::

      %Error: twe_walker_threads.sv:395: Assertion failed in twe_tb.dut.u_u_walker0.u_threads.loop_bound: 'assert' failed.

  The walker's reset register can start low, so its three assertions were
  armed on random state before the first reset. They now wait for a reset to
  have acted, as the top's do. A run of the gatesim check alone on the same
  top netlists then passed 24 of 24 (`rtl_freeze`_).
* ``slack``, shift mode: 48 hold misses, worst -350.8 ps at SS, all from
  ``cfg_clk`` flip-flops to the D inputs of ``clk`` flip-flops in
  ``twe_regs``, and one on ``scan_out[19]``, which a ``cfg_clk`` flip-flop
  drives (-187.6 ps). In shift both clocks are timed together, and the
  ``cfg_clk`` tree reaches its registers at 71 ps against 489 ps for ``clk``.
  The fix is a delay on the ``cfg_clk`` tree that brings its registers to
  those of ``clk``.
* ``clocks``: 24 register clock pins at up to 120.5 ps at TT against 60 ps.
  They hang on the clock step's delay buffers for early registers
  (``TRUNK_DELAY_BUFFER``, a BUFx4 at RVT), which drive up to 30 registers
  each. Those groups need the trunk's BUFx12 or fewer registers a buffer.
* ``electrical``: 82 pins over the 320 ps slew limit at SS, worst
  ``place3996/A`` at 612 ps and ``wire9016/A`` at 558 ps. These are the
  buffers of the long nets that the global route's repair placed over the
  walkers and that legalization then moved as far as it liked. The limit in
  ``flow/twe_top/grt_pre.tcl`` is to be 100 um.
* ``levels``: the walker's own run (`walker_route_1`_) failed, so the top
  cannot pass this check on those views.

The project's scripts ran on the same files. ``make clock-tree`` measured the
registers of all levels with sign-off's parasitics: each walker's skew is
49.7 ps, the block's 148.7 ps against 100 ps, and the insertion delay 610.3
ps against 595 ps, at the top's latest registers (486.2 to 610.3 ps). The
top's registers span 124 ps on their own, because the clock step's estimate
(495 to 581 ps) did not hold after routing. ``make flat-timing`` timed both
netlists flat: functional setup at SS misses by 131.3 ps on ``scan_in[13]``
into walker 3's first scan flip-flop, which the walker's Liberty view passes
with 25.3 ps, so that view is optimistic for its scan inputs.

.. _top_cts_2: top_cts_2.rst
.. _walker_route_1: walker_route_1.rst
.. _rtl_freeze: rtl_freeze.rst
