Virus drop hot spots and the top's supply ECO
=============================================

The hot spots were read from the sign-off runs of `closure_1`_ (commit
``66cf18e``), by the definition in Walrus-TWE specification, section "Power
grid and IR drop": a 5 by 5 um window whose mean drop is the highest within
20 um and above half the level's share, 1.89 mV in a walker and 5.67 mV at
the top. The supply ECO (``make top-ir``, commit ``16e38f1``) was then run on
the top of `closure_1`_ after its timing ECO, and the top was signed off
again. The walker is unchanged. Power and drop rest on the typical-only SRAM
views and the macro power of the specification, so they are estimates.

Hot spots before
----------------

The walker has none. Its worst points are single cells: on VDD a clock leaf
buffer (``clkbuf_leaf_143_clk_regs``, 2.07 mV) between a feature bank and the
window registers, and on VSS a hold buffer on the west edge among the port
buffers (``hold9239``, 2.19 mV), where the first M5 strap stands 0.3 um in.
No 5 um window there reaches 1.89 mV, because the M5 straps are doubled in
the channels between banks and the M6 straps across the band
(`walker_route_2`_).

The top has six, all at the supply points of the walkers, where each
walker's 23.45 mW enters the top's mesh through the M7 to M8 vias on its
pins. The rest of the top stays below the bar. Within 40 um of the clock
corner the drop is at most 1.1 mV, within 20 um of the clock root 3.0 mV, and
at the trunk and delay buffers 5.3 mV (``clk_trunk_123``, VSS). The band's
worst point is a single cell at its north-west corner, the timing ECO's leaf
buffer for the SRAM clock pins (``eco_sram_clk_0``, 5.67 mV on VSS before the
supply ECO and 4.54 mV after), where the last bump row lies 36 um away.

======= ==== ======================== =========== ==========
Rail    No.  Where                    Before (mV) After (mV)
======= ==== ======================== =========== ==========
VDD     1    walker 1 (332.5, 202.5)  9.38        6.44
VDD     2    walker 3 (332.5, 62.5)   9.06        4.82
VDD     3    walker 0 (142.5, 202.5)  8.58        5.99
VDD     4    walker 2 (142.5, 62.5)   8.23        4.35
VSS     1    walker 0 (142.5, 202.5)  6.35        3.83
VSS     2    walker 1 (332.5, 202.5)  5.93        3.65
======= ==== ======================== =========== ==========

The cause is the mesh between the bumps and the walker pins. M8 had one
1.6 um strap of each rail every 10 um, and M9 three 2 um straps under each
bump column, so a rail had no M9 for 35 um between its columns. The walkers
of the north row are worse, because the last bump row stands at y = 225 um
and the walkers reach 265 um, and walker 1 is worst, because the last VDD
column stands at x = 375 um.

Trials
------

Each trial built the grid again on a copy of the routed top or walker with a
candidate grid script (``make ir-trial``) and ran sign-off's power and ir
checks on it. The committed grid rebuilt this way gave the sign-off figures
exactly (walker 2.19 mV, top VDD 9.38 mV), so the method was sound for the
walker. At the top, pdngen left out 110 vias on VDD where signal wires stood
in their way (PDN-0110), and VSS fell into pieces, so only VDD was read.

================================================= ============== ==========
Trial                                             Level, rail    Worst (mV)
================================================= ============== ==========
Committed grid                                    walker, VSS    2.19
M5 straps doubled over the whole walker           walker, VSS    2.01
M5 and M6 straps doubled over the whole walker    walker, VSS    1.82
Committed grid                                    top, VDD       9.38
Second M8 strap of each rail (pdngen)             top, VDD       9.38
M8 straps 3.2 um wide                             top            refused
M9 straps beside the columns and second M8 strap  top, VDD       8.10
Supply ECO by odb, on the routed top              top, VDD, VSS  6.53, 4.41
Same, with the VDD strap at x = 415 um            top, VDD, VSS  6.44, 4.41
================================================= ============== ==========

pdngen made none of the added M8 straps, without a message, and refused a
3.2 um strap (PDN-0107, M8 takes at most 2 um). The walker has no hot spot,
so its grid is kept: doubling its straps would cost routing tracks on M5 and
M6 and a new walker.

Supply ECO
----------

``flow/twe_top/ir_eco.tcl`` adds 52 M8 straps, a second strap of each rail
at 4.5 um (VDD) and 9.5 um (VSS) in each 10 um, and 34 M9 straps, 10 um to
either side of each bump column, so that M9 carries a strap every 5 um. It
places 4,966 copies of the grid's own vias where a new strap crosses a strap
of its rail on M7, M8 or M9 or a walker's M7 pin, only where the crossing
fits the via exactly. Signals route to M7 at most, so no cell or signal wire
moves::

    [INFO FLW-0990] supply ECO: 52 M8 straps, 34 M9 straps and 4966 vias added

The top after the supply ECO was signed off in full with the committed
configuration (``signoff run signoff/twe_top.toml -j 8``)::

    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed, 657 s
    PASS  drc          3 of 3 items passed, 1984 s
    PASS  lvs          7 of 7 items passed, 603 s
    SIGNOFF PASS twe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Timing
------

Worst slack of sign-off's timing tables in each mode and corner, in ps,
before (`closure_1`_, the top after its timing ECO) and after the supply ECO:

============ =============== ===============
Mode, corner Setup           Hold
             before, after   before, after
============ =============== ===============
func SS      +18.7, +15.8    +5.7, +8.9
func TT      +118.1, +118.3  +12.3, +12.3
func FF      +175.7, +175.7  +3.8, +3.9
shift SS     +890.6, +890.6  +5.7, +8.9
shift TT     +924.1, +924.1  +12.3, +12.3
shift FF     +939.6, +939.6  +3.8, +3.9
============ =============== ===============

Flat timing of the hierarchy (``make flat-timing``) and the clock tree
(``make clock-tree``), on the sign-off netlists and parasitics of each run:

=============================== =============== ===============
Figure                          Before          After
=============================== =============== ===============
SS func setup, hold             +3.4, +8.8 ps   +3.4, +10.0 ps
SS shift setup, hold            +890.6, +28.2   +890.6, +28.7
FF func setup, hold             +192.6, +0.2    +192.7, +0.6
FF shift setup, hold            +939.6, +6.4    +939.6, +6.4
Clock skew across the block     96.4 ps         96.3 ps
Insertion delay                 554.5 ps        555.0 ps
=============================== =============== ===============

Setup at SS in func lost 2.9 ps, on the path from walker 1's
``scan_out[0]`` to the port ``scan_out[4]``, which crosses the die. The
requirement that no figure get worse is not met there, nor for the insertion delay, 0.5 ps longer. The loss comes from
the added straps themselves: the database read and written again without
them gave +18.7 ps, with the M9 straps alone +15.6 ps, and with the M8
straps alone +15.8 ps. The new metal above the route's M6 and M7 wires adds
coupling capacitance to them. Keeping the added M8 straps over the walkers
only gave +15.6 ps as well. A next step is to keep the straps off the tracks
of the nets of that path, or to size its repeaters in the timing ECO with the
supply ECO's metal in place. (`top_ir_2`_ later found that coupling
explains only 0.44 ps of it: the rest came from the choice of the register
that the port budgets refer to.) The walker is unchanged, so its figures stay
those of `closure_1`_ (setup +3.4 ps, hold +6.4 ps).

Drop per level and the block
----------------------------

================ ============ =========== =========== ============
Level and rail   Share        Before      After       Hot spots,
                                                         before, after
================ ============ =========== =========== ============
walker VDD       0.6%         0.328%      0.328%      0, 0
walker VSS       0.6%         0.347%      0.347%      0, 0
top VDD          1.8%         1.489%      1.022%      4, 2
top VSS          1.8%         1.007%      0.721%      2, 0
================ ============ =========== =========== ============

Added up, with the walker's worst drop on top of the top's, the block's drop
at 1.25 times virus power falls from 2.271% to 1.688% on VDD and from 1.693%
to 1.335% on VSS, against 3%. The sum is an upper bound, since the two worst
points need not lie on one path.

Two VDD hot spots stay, at walkers 1 and 0 (6.44 and 5.99 mV against
5.67 mV). M8 and M9 now carry all the straps that their pitch allows. What
is left is the spread from the bump rows to the north row of walkers, which
the bump array fixes, and the via arrays on the walker pins.

Hand-off views
--------------

``make views`` then built the hand-off views of both levels from the final
walker and the top after the supply ECO, into ``build/handoff`` with a
manifest of 16 files a level (commit ``16e38f1``, marked ``-dirty`` because
these records were not yet committed). ``make views-check`` read them back::

    views_check: twe_walker pins of every view: LEF 141, Liberty FF 141, Liberty SS 141, Liberty TT 141, netlist 141, supplies VDD VSS PASS
    views_check: twe_top pins of every view: LEF 230, Liberty FF 230, Liberty SS 230, Liberty TT 230, netlist 230, supplies VDD VSS PASS
    views_check: twe_walker setup doc_valid to doc_valid_q$_SDFF_PP0_ slack flat 592.949 ps, Liberty SS 592.949 ps, difference 0.000 ps (limit 1.0) PASS
    VIEWS CHECK PASS

and ``make views-check-negative`` refused a walker model without the pin
``ctl_busy``.

Maps
----

``ir_twe_top_VDD_before.png`` and ``ir_twe_top_VDD_after.png``, and the same
for VSS and for the walker, are drawn by ``make ir-maps`` with ``IR_BEFORE``
and ``IR_AFTER`` set to the tables of the two runs, on one scale per level
(12 mV at the top, 4 mV in the walker). Each marks the worst point and every
hot spot. The walker's before and after maps are of one run, since the
walker did not change. The after maps in ``runs/`` have since been drawn
again from the top of `closure_2`_, so this run's after maps are no longer
kept.

.. _closure_1: closure_1.rst
.. _walker_route_2: walker_route_2.rst
.. _top_ir_2: top_ir_2.rst
.. _closure_2: closure_2.rst
