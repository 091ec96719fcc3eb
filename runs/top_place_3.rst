Top placement 3: the resized walker
===================================

The walker outline grew from 164.052 by 117.18 um to 177.66 by 126.9 um
(run 5) and then settled at 176.526 by 126.09 um with 8 threads (runs 6 to
9). Each time, ``make -f flow/twe_top/top.mk top-place`` wrote new walker
views from the walker's placed database and the top followed without a
change of its own. Runs 7 to 9 have the outline of ``top_floorplan``. Runs
8 and 9 also took fixes inside the walker, which left its ports as they
were, and run 9 took its stitched scan chains. The figures are estimates,
because the walker views come from a placed database without a clock tree
and the SRAMs have typical views only.

Results
-------

Flow mode at SS for the first rows, functional mode read afterwards on the
repaired database with both corners. Clocks are ideal.

================================ =========== =========== =========== ===========
Figure                           Run 5       Run 7       Run 8       Run 9
================================ =========== =========== =========== ===========
Block outline (um)               426.8x266.8 424.2x265.1 424.2x265.1 424.2x265.1
Setup WNS, global placement      +73.4 ps    +66.5 ps    +89.5 ps    +76.6 ps
Setup WNS after 3_6, flow mode   +57.1 ps    +56.6 ps    +37.0 ps    +52.9 ps
Setup WNS, func, SS              +57.1 ps    +56.6 ps    +37.0 ps    +52.9 ps
Setup TNS                        0.0 ps      0.0 ps      0.0 ps      0.0 ps
Hold WNS, func, FF               +1.3 ps     +1.3 ps     +1.4 ps     +1.4 ps
Cells without taps, resized      19,458      19,465      19,471      19,460
Cell area, resized (um2)         3,170.6     3,169.7     3,169.5     3,168.9
Share of LVT cells               6.9%        6.9%        7.0%        6.9%
Share of SLVT cells              0.0%        0.0%        0.0%        0.0%
Band utilization                 21.0%       21.2%       21.2%       21.2%
Trial global route overflow      not run     0           0           0
================================ =========== =========== =========== ===========

The band utilization counts standard cells without taps over the band's
core area less its three macros (12,183 um2 in runs 7 to 9). The trial
global route (M2 to M7, adjustment 0.25) of run 9 used 9.6% of the
resources and 220,937 um of wire, with no overflow on any layer.

Worst path
----------

In runs 7 to 9 the worst path starts at walker 1's stall register in the
vertical channel and crosses the horizontal channel into the stall logic of
the staging unit in the band. About 150 ps of it is wire and buffers, and the rest is
a chain of OR gates over the four walkers' stalls. From run 8::

    Startpoint: g_link[1].u_link/ld_stall$_SDFF_PN0_
    Endpoint: u_doc_stage.used[1]$_SDFFE_PN0P_
       85.24   85.24 ^ g_link[1].u_link/ld_stall$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
      169.82  405.00 v _4292_/Y (OR4x1_ASAP7_75t_R)
                     37.03   slack (MET)

The next paths end on the counters of the score unit's partial-sum queue for
walker 3 (``u_score/g_queue[3].u_queue/count``). Their deepest form, in run
6, started at ``u_regs/bist_busy`` and passed 12 gates. The interface allows
a second register stage on the walker signals, which would take the wire out
of the stall path if the clock tree leaves too little margin.

Runtime
-------

Run 9 on 4 threads: synthesis 1.1 min, walker views 1.0 min, netlist
database 0.4 min, floorplan 2.0 min, global placement 3.2 min, resizing
1.3 min, detailed placement 1.9 min and timing repair 1.5 min, about
13 min in all.

Not checked
-----------

No clock tree was built, so the hold figures, the skew between the band's
registers and the walker clock pins, and the walkers' own insertion delay
are not in these numbers. The walker views left out the clock driver of
their SDC. ``signoff run --early`` on the repaired databases of runs 6, 7 and 9
passed ``lock``, ``placement`` (taps), ``sdc``, ``constrained`` and
``exceptions`` with a configuration that named the walker views and gave
the scan pins a functional budget of 30% of the period.
