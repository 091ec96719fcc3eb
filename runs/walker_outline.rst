Walker outline, floorplan and port budgets
==========================================

The walker outline is sized from the area measured at synthesis, and every
macro, pin and strap position is derived from the outline and the macro size
by the floorplan scripts. This record gives the arithmetic. The outline is
sized from the synthesis at 8 threads with adders left to ABC, the first
step of `walker_place_2`_, and it was checked on the placed walker of that
run. The first outline, 177.66 x 126.90 um, came the same way from the
16-thread synthesis of `walker_synth_1`_ and served `walker_place_1`_.

Outline
-------

The utilization counts standard cells, taps and macros over the core. Scan
flops replace the plain flops after the floorplan, so their extra area is
added to the synthesized area before the core is sized.

============================================== ============
Item                                           Area (um2)
============================================== ============
Standard cells at synthesis (28,941 cells)     4,026.3
Scan flops, 6,632 x (0.3645 - 0.2916)          483.5
Taps and end caps, estimated                   125.0
Ten ``fakeram_256x64``, 16.72 x 42.00 um each  7,022.4
Total                                          11,657.2
Core at 54%                                    21,587.4
============================================== ============

The die has a margin of 1.08 um (four rows) on every side and a ratio of
1.4:1, so (1.4 H - 2.16)(H - 2.16) = 21,587.4 um2, which gives H = 126.03 um.
The core is then rounded to whole rows of 0.27 um and whole sites of
0.054 um:

========= =================== ====================
Box       Width x height (um) Grid
========= =================== ====================
Die       176.526 x 126.09    1.400:1
Core      174.366 x 123.93    3,229 sites x 459 rows
========= =================== ====================

The core holds 21,609.2 um2, so the walker starts at 53.9% and only grows
from there, with port buffers, resizing and later the clock tree and hold
buffers. Cells are about a third of the used area, so 10% more cell area
adds 2 points. The floorplan check therefore accepts 53% to 57%: one point
below for the estimate of the taps, and three above for that growth.

Macros
------

A pair is an ``MY`` bank and an ``R0`` bank whose pins face each other across
a 12.0 um channel, which holds the registers that capture the read data. A
pair is therefore 2 x 16.72 + 12.0 = 45.44 um wide. The north row holds three
pairs (the feature pair at the west end, then node banks 0 to 3), and the
south row holds node banks 4 to 7 under banks 0 to 3. Three pairs leave
174.366 - 136.32 = 38.05 um, which is split into 12.68 um west of each pair,
so the east pair is flush with the core. The macro placer then moves each
bank by a few nanometres so that its pins lie on the M4 tracks.

============================ =====================================
Dimension                    Value
============================ =====================================
Band between the rows        123.93 - 2 x 42.0 = 39.93 um
Band between the keep-outs   35.6 um
Keep-out around each macro   2.16 um (8 rows), as halo and cut rows
Open area under the features 58.1 x 42 um at the southwest corner
============================ =====================================

Pins
----

The 141 signal pins are on M4 on the west edge, spread evenly from 2 um
above the south corner to 2 um below the north corner at 0.864 um. From the
south they are ordered by interface: ``clk``, ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``, ``bist_*``, ``ctl_*``, ``doc_*``,
``ps_*`` and ``ld_*``. The clock pin is therefore the lowest pin, and it lies
at the horizontal channel of the block when the south walkers are mirrored.

Power grid
----------

============ ============ ========================================= ==========
Layer        Width (um)   Pitch (um)                                Use
============ ============ ========================================= ==========
M1, M2       0.018        0.54                                      followpins
M5           0.12         5.4, and 2.7 inside every pair channel    straps
M6           0.288        5.4, and 2.7 across the band              straps
M7           0.544        10.8                                      supply pins
============ ============ ========================================= ==========

The M5 straps cross the banks and join their M4 supply rails. The denser M6
straps lie over the band where the window, rotator and comparators switch
every cycle, beside banks that block M1 to M4.

Port budgets
------------

The top drives every walker input from a register in the channel and
captures every walker output in one. Each walker port therefore carries one
register-to-register path that is split between the walker and the top. The
walker keeps 60% of the 1,000 ps period, so every input and output has an
input or output delay of 400 ps (``-max``) and 0 ps (``-min``) against the
mean clock arrival. The 400 ps outside the walker hold the clock-to-output of
the top's scan flop (about 85 ps at SS, as the walker's own ``SDFHx1`` shows
in `walker_place_2`_), the setup of the capturing flop (about 31 ps), and
about 280 ps of channel wire, buffers and clock skew between the two
registers. Inside the walker, 600 ps less the 30 ps uncertainty covers the
port buffer and a wire across the whole walker to its capture register. In
shift every port gets 3,000 ps, 30% of the 10 ns period, as the top's test
pins do.

The sign-off configuration of the walker needs matching port entries,
because the locked limits give none for this level: input and output
``[0.0, 0.4]`` ns in func, ``[0.0, 3.0]`` ns in shift, driver
``BUFx4_ASAP7_75t_R`` and a load of 4 fF. With those entries in a
configuration of its own, ``signoff run --early`` passed ``sdc`` (20 items),
``constrained`` (19), ``exceptions`` (3) and the tap rule on the placed
walker of `walker_place_2`_.

.. _walker_synth_1: walker_synth_1.rst
.. _walker_place_1: walker_place_1.rst
.. _walker_place_2: walker_place_2.rst
