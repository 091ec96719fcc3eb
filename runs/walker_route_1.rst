Walker route and first sign-off run
===================================

The walker was built from a clean build folder through every stage with
``make walker-views`` at 8 threads, on the RTL of commit ``8916ddb``. The
clock tree, global route, detailed route, fill, final database, GDS and the
three timing views for the top (each corner in a session of its own, from
constraints without port drivers) all completed. The sign-off command was
then run on it twice with every check: once before the top's assertions
waited for reset, and once after (``signoff run signoff/twe_walker.toml
--record``). Timing rests on the typical-only SRAM views with a 10% derate,
so every slack below is an estimate.

Flow
----

Detailed route took 1 h 27 min (8 threads, 16 GB peak) and ended clean::

    [INFO DRT-0199]   Number of violations = 12572.   (first pass)
    [INFO DRT-0199]   Number of violations = 1552.    (first optimization)
    [INFO DRT-0199]   Number of violations = 0.

The clock step reported the tree from the clock pin::

    CLOCK slow registers from the clock pin: 6827 pins, min 190.1 max 255.9 mean 218.9 skew 65.9 ps

The farthest register is 5.9 ps over the walker's 250 ps share of the
insertion delay, and the skew is within the 80 ps limit. The flow's own final
report reads ``wns max -22.48`` in its flow mode, where ``scan_en`` is left
free against a 400 ps port budget. Sign-off holds it by case analysis in
``func`` and gives it the 10 ns cycle in ``shift``.

Sign-off
--------

============================ ================== ==================================
Figure                       Limit              Second run
============================ ================== ==================================
Setup slack, worst mode      0 ns               +20.2 ps
Hold slack, worst mode       0 ns               +2.3 ps
Power, virus run at SS       (none at a level)  23.39 mW
Static drop, VDD             0.6%               0.703% (fails)
Static drop, VSS             0.6%               0.550%
Cell area                    (none)             5,342.3 um2
Synthesized cells            1.5 x 54,000       29,789
Coverage, mutants            90%; 26/30, 14/20  pass
Router markers, DRC          none               none; the deck passed
============================ ================== ==================================

The second run ended ``SIGNOFF FAIL twe_walker (not signed off): 23 passed;
failed: rtl, ir, clocks, electrical``. Each miss is listed in the pending list
of the sign-off folder:

* ``electrical``: 19 scan enable pins over the 320 ps slew limit at SS
  (336.8 ps), 33 at FF (357.6 ps). The flow repaired slew on wires estimated
  from placement and global route.
* ``clocks``: two register clock pins at 60.3 ps against 60 ps at TT, on one
  gated refill leaf.
* ``ir``: 0.703% on VDD at a clock leaf buffer between two node banks, at
  (61.9, 92.6) um. The maps ``ir_twe_walker_VDD_first.png`` and
  ``ir_twe_walker_VSS_first.png`` (``scripts/ir_map.py``, worst bin of 1 um,
  blue for no drop to red for the worst) are the maps from before any hot
  spot is cleared.
* ``rtl``: synthesis renames the unpacked arrays of ``u_step`` and
  ``u_slots``, so the register pairing by name puts wrong bits together
  (``u_step.s4_child_offset[0][10]`` exists only in the netlist). The
  equivalence of the final and synthesized netlists passes, and gatesim
  passes on both.

The first run also failed ``gatesim`` in all 24 runs from the third random
start and from all ones::

    [1 ns] %Error: twe_loader.sv:165: Assertion failed in twe_tb.dut.u_loader: 'assert' failed.

The core reset register could start high, so the top's assertions were armed
on random state in the first cycle. They now wait for a reset to have acted,
and the second run passes 24 of 24.

Routed ECO attempt
------------------

A scripted ECO on the routed database extracted the wires, buffered the 15
nets over 75% of the slew limit, unrouted the nets of the 116 cells that were
new, resized or moved, and routed again. Detailed route stopped::

    Error: checkConnectivity break, net net11005
    Error: eco.tcl, 96 DRT-0206

The new buffers' nets were left open. The script was not kept in the flow,
because ``make`` must rebuild every result, and the two slew misses stay open.
