Walker rebuild and sign-off
===========================

The walker was rebuilt from synthesis with ``make walker-views`` at 8
threads, with the changes below. The final stage with its timing ECO and the
three views were then run again with the same flow steps as the Makefile's
recipes, after the ECO's extraction moved to a session of its own. The sign-off
command was run on the result with every check (``signoff run
signoff/twe_walker.toml --record``). Timing rests on the typical-only SRAM
views with a 10% derate, so every slack below is an estimate.

Changes
-------

Each change answers a miss of `walker_route_1`_:

* ``rtl``: the canonicalization step now maps the RTL's register arrays to
  flip-flops before synthesis (``flow/common/map_arrays.tcl``). Left as
  memories, arrays such as ``s4_child_offset`` were widened into rows of
  several words, and each flip-flop was named by row and bit, so the pairing
  with the RTL put wrong bits together. The bank-7 select bit of each thread
  context was always 1 and is gone from ``twe_walker_threads.sv``, since bank
  7 always takes the first row.
* ``electrical``: slew and load are repaired to 80% of their limits
  (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20).
* ``clocks``: after the tree is built, each clock buffer whose registers see
  more than 60 ps at the slow corner takes the next larger size; four did.
* ``ir``: the M5 straps are doubled in every channel between neighbouring
  banks, not only in the pair channels. The worst drop of the first run sat
  at a clock leaf between a feature bank and a node bank.

The rebuilt walker then missed setup by 17.3 ps on 10 paths from the refill
read pointers into the feature banks' write data::

    fail setup/func/SS: -0.017283 ns (at least 0), g_feature[0].u_refill/read_pointer[0]$_SDFFE_PP0P_/QN to g_feature[0].u_bank/u_macro/wd_in[63]

A timing ECO on the filled database (``flow/twe_walker/eco.tcl``) now swaps
the cells of failing setup paths to faster flavours, leaving registers and
cells under 25 ps of hold slack alone. It swapped 184 cells in one round.
The routing does not change. Extraction runs in a session of its own
(``eco_extract.tcl``): run on the database that the ECO writes, it split
wires so that the GDS writer dropped 12 short M2 segments, which the LVS
check found.

Flow
----

Detailed route took 1 h 24 min (8 threads, 16.4 GB peak) and ended clean.
The clock step reported::

    CLOCK slow registers from the clock pin: 6827 pins, min 187.2 max 239.8 mean 213.0 skew 52.7 ps
    [INFO FLW-0964] clock tree: 4 clock buffers upsized for their edges

The farthest register is within the walker's 250 ps share of the insertion
delay, and the skew is within 80 ps.

Sign-off
--------

============================ ================== ================== ==================
Figure                       Limit              First run          This run
============================ ================== ================== ==================
Setup slack, worst mode      0 ns               +20.2 ps           +9.0 ps
Hold slack, worst mode       0 ns               +2.3 ps            +6.4 ps
Worst data slew at SS        320 ps             336.8 ps           293.7 ps
Worst clock pin slew at TT   60 ps              60.3 ps            50.7 ps
Static drop, worst rail      0.6%               0.703% (VDD)       0.397% (VSS)
Power, virus run at SS       (none at a level)  23.39 mW           23.44 mW
Cell area                    (none)             5,342.3 um2        5,441.2 um2
Synthesized cells            1.5 x 54,000       29,789             29,691
Coverage, lines and branches 90%                100%, 99.5%        100%, 99.4%
Mutants, all and control     85%, 70%           93.3%, 100%        93.3%, 90%
============================ ================== ================== ==================

The run ended ``SIGNOFF PASS twe_walker: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record``. Its figures are in
``runs/signoff.csv``. The drop maps ``ir_twe_walker_VDD.png`` and
``ir_twe_walker_VSS.png`` are from this run, after the hot spot was cleared;
the worst point moved from the clock leaf between the banks, at 4.43 mV, to
2.5 mV at a register tree buffer at (97.9, 44.8) um.

The layout was built from the RTL before the walker's three assertions were
made to wait for a reset (``twe_walker.sv`` and ``twe_walker_threads.sv``),
from a synthesis of 29,751 cells. That change touches only simulation. The
netlist that the run compared as ``files.synth`` comes from a later synthesis
of the frozen RTL, with 29,691 cells, because ABC's mapping follows the order
of the design. ``equiv`` proved the layout's netlist equal to it, and ``rtl``
proved every register, output and bank input of the layout equal to the
frozen RTL. A build from the committed files rebuilds the walker from that
synthesis, so its layout will differ in detail from this one.

.. _walker_route_1: walker_route_1.rst
