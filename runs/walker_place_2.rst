Walker placement at 8 threads
=============================

This run takes the 8-thread walker through placement on the outline derived
in `walker_outline`_ (176.526 x 126.09 um). It was made from a clean set of
stamps with ``make ci-walker`` and ``make walker-place``, and checked with
``make check-floorplan``, ``check-floorplan-negative`` and
``check-floorplan-negative-gp``. Clocks are ideal. Scan flops, clock gates,
the 5% derates, 10% on the banks and the 30 ps setup uncertainty are in.

Result
------

Synthesis gave 28,951 cells with the macros (6,632 flip-flops, 128 clock
gates) and 4,026.3 um2 of standard cells.

========================== ========= ========= ========= ============ ==========
Stage                      WNS (ps)  TNS (ps)  Hold (ps) Utilization  Run time
========================== ========= ========= ========= ============ ==========
Synthesis                  n/a       n/a       n/a       n/a          1 min 42 s
Floorplan and grid         n/a       n/a       n/a       53.9%        2 min 20 s
Global placement           -88.3     -9,297    1.0       53.9%        5 min 33 s
Resizing                   -88.3     -9,297    1.0       53.9%        1 min 35 s
Detailed placement         -90.2     -9,506    1.1       53.9%        n/a
Setup repair, legalized    1.3       0.0       1.1       53.9%        2 min 19 s
Trial global route         -38.2     -4,200    1.3       53.9%        28 s
========================== ========= ========= ========= ============ ==========

The floorplan timing is left out because ``scan_en`` drives all scan enables
unbuffered until the resizer buffers it. The detailed placement and the
repair run in one step. Repair resized 45 cells (40 of them to another
threshold flavour), added 7 buffers and cloned 2 cells, leaving 0.3% of the
cells SLVT and 6.4% LVT. Hold is with ideal clocks and no hold repair.

``make ci-walker`` took 10 min 15 s and passed::

    CHECK sdc: 0 warnings while reading twe_walker.sdc
    CHECK timing setup: 0 problems
    CHECK supply: 0 supply pins off their nets
    CHECK PASS: twe_walker
    check_floorplan: PASS

Paths
-----

After global placement, 192 of the 215 failing endpoints among the worst 400
were partial sums. The worst path runs from ``u_step/leaf_slot[0]`` to
``u_slots/g_slot[9].sum_reg[21]`` through 21 cells: the slot decode, the
16-to-1 sum select and the 32-bit adder, 1,028 ps against 939 ps. Partial
sums are updated after the child stage, outside the walk loop, so this path
can take a register in the RTL without touching the loop bound. Repair
closed it at placement, but the trial route reopened it.

The trial route is a global route of the repaired placement in a scratch
session, with parasitics from its wires. Its worst groups:

=============================================== ========= ===============
Endpoints                                       Worst     Failing in 400
=============================================== ========= ===============
``g_node[*].u_bank/u_macro/addr_in``            -38.2 ps  46
``u_slots/g_slot[*].sum_reg``                   -37.8 ps  144
``u_step/s4_child_offset``                      -33.6 ps  11
``g_feature[*].u_bank/u_macro/ce_in``           -21.1 ps  1
``u_slots/ps_value``                            -20.5 ps  24
=============================================== ========= ===============

The node bank address path is the issue stage of the walk loop. It starts at
``g_feature[0].u_refill/bubble`` and runs through the thread select in
``u_threads`` and the row select of the bank wrapper to
``g_node[1].u_bank/u_macro/addr_in[2]``: 17 cells, 958 ps against 920 ps,
because the bank wants 50 ps of setup. The cells of ``u_threads`` centre at
x = 53 um in the west half of the band, near the ports, and the eastern node
pairs stand 80 to 120 um east of them, so wire is a large part of that
path. The partial sums (``u_slots``) sit under the feature pair, in the
southwest corner, and the pipeline (``u_step``) in the middle of the band.

Congestion
----------

Global placement stopped at a routing congestion of 1.08 without reaching
its target, but the trial route found no overflow on any layer:

===== ========= ======
Layer Usage     Overflow
===== ========= ======
M2    26.3%     0
M3    25.2%     0
M4    13.1%     0
M5    3.1%      0
M6    9.3%      0
===== ========= ======

The picture ``twe_walker_placed.png`` (made by ``make walker-picture``)
shows the cells packed in the band, the pair channels and the west end. The
lowest 20 um of the southwest corner and the east end of the band are
nearly empty.

Not checked
-----------

Clock tree, hold repair, routing, DRC, the grid's vias against the deck and
IR drop were not run. Every slack rests on the typical-only bank views.

.. _walker_outline: walker_outline.rst
