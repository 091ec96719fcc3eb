Walker placement, first run
===========================

This is the first run of the walker through placement, made with ``make
walker-place`` on the 16-thread RTL, adders left to ABC, and the outline of
177.66 x 126.90 um that was derived from `walker_synth_1`_. Clocks are ideal,
scan flops replace every flop after the floorplan, and the derates and 30 ps
uncertainty are in.

Result
------

========================== ========= ========= ========= ============ ===========
Stage                      WNS (ps)  TNS (ps)  Hold (ps) Utilization  Run time
========================== ========= ========= ========= ============ ===========
Floorplan and grid         n/a       n/a       n/a       53.9%        3 min 3 s
Global placement           -115.5    -15,450   1.0       54.0%        5 min 50 s
Resizing                   -115.5    -15,450   1.0       54.0%        2 min 9 s
Detailed placement         -115.0    -14,361   1.1       54.0%        n/a
Setup repair, legalized    0.8       0.0       1.1       54.0%        2 min 56 s
========================== ========= ========= ========= ============ ===========

The floorplan has no timing figure because ``scan_en`` still drives all 6,841
scan enables unbuffered there, so its paths read -14 ns until the resizer
buffers the net. The detailed placement row and the repair share one step.
Repair resized 143 cells (125 of them to another threshold flavour),
inserted 13 buffers and cloned 5 cells. After it, 0.5% of the cells were
SLVT and 6.1% LVT.

Every violating endpoint after global placement was a partial sum in
``u_slots`` (``u_slots/g_slot[*].sum_reg[*]``), reached from
``u_step/leaf_valid`` through the slot decode, the 16-to-1 sum select and
the 32-bit adder in one cycle (21 cells, 1,055 ps). This update lies after
the child stage, outside the walk loop.

Supply pins off their nets
--------------------------

The check of ``make ci-walker`` failed on this run's global placement::

    CHECK supply: place5527/VDD is not on a POWER net
    CHECK supply: 4180 supply pins off their nets
    [ERROR FLW-0941] CHECK FAIL: 1 checks failed on twe_walker

The flow connects supply pins only when the grid is built, so the port
buffers and the buffers of timing-driven placement were left without
supplies. Every placement step now ends with ``global_connect``
(``flow/common/stage_end.tcl``), and the check passed on every later run.

.. _walker_synth_1: walker_synth_1.rst
