Closure run from a fresh clone
==============================

``make signoff`` was run once in a fresh clone of commit ``66cf18e``, with
``build/`` linked to a new, empty folder under /var/cache, on a machine of 15
cores. The walker was built at 14 threads and the top at 12. The walker's
sign-off ran on 3 cores beside the top's build. Timing rests on the
typical-only SRAM views with a 10% derate, so every slack here is an
estimate. The run ended with every step passed.

Steps
-----

============== ======= ========== =============================================
Step           Verdict Time (s)   Command
============== ======= ========== =============================================
power-views    passed  1          ``make power-views``
walker-build   passed  4,042      ``make walker-views FLOW_THREADS=14``
walker-signoff passed  1,536      ``signoff run signoff/twe_walker.toml -j 3``
top-build      passed  6,986      ``make top-eco TOP_CORES=12``
top-signoff    passed  1,585      ``signoff run signoff/twe_top.toml``
xcheck         passed  2          ``make xcheck``
slvt-share     passed  5          ``make slvt-share``
clock-tree     passed  70         ``make clock-tree``
flat-timing    passed  426        ``make flat-timing``
power-compare  passed  792        ``make power-compare``
scan-shift     passed  1,005      ``make scan-shift``
ir-maps        passed  13         ``make ir-maps``
============== ======= ========== =============================================

The whole run took 4 h 9 min (``12 passed, 0 failed``). The walker's sign-off overlapped the top's
build, so the sum of the step times is longer than the run.

Sign-off
--------

::

    SIGNOFF PASS twe_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================== ================ ================
Figure                         twe_walker       twe_top
============================== ================ ================
Setup slack, worst             +3.4 ps          +18.7 ps
Hold slack, worst              +6.4 ps          +3.8 ps
Power, virus run               23.45 mW         102.74 mW
Cell area                      5,387.5 um2      3,674 um2
Wire length                    223,800 um       250,040 um
Timed endpoints                29,118           20,036
============================== ================ ================

Each figure equals that of `walker_route_3`_ and `top_route_4`_, and the
flow's stage reports match theirs line for line where they were recorded
(3,806 hold buffers at the clock step, 26,155 cells), although the walker
was built at 14 threads here and at 8 there. The databases were not
compared by hash.

The project's scripts
---------------------

======================================= ============================ ===========
Script                                  Figure                       Limit
======================================= ============================ ===========
Clock skew in each walker               49.0 to 49.1 ps              80 ps
Clock skew across the block             96.4 ps                      100 ps
Insertion delay                         554.5 ps                     595 ps
SLVT share                              3.08% walker, 2.60% top,     25%
                                        3.01% block
Flat timing, SS func setup, hold        +3.4 ps, +8.8 ps             0 ps
Flat timing, SS shift setup, hold       +890.6 ps, +28.2 ps          0 ps
Flat timing, FF func setup, hold        +192.6 ps, +0.2 ps           0 ps
Flat timing, FF shift setup, hold       +939.6 ps, +6.4 ps           0 ps
Unknown control outputs after reset     0 in 647 cycles              0
Scan shift, 20 chains                   0 mismatches                 0
Virus against workload cell power       11.20 to 10.77 mW walker,    virus higher
                                        5.34 to 5.19 mW top
Top's worst drop, VDD and VSS           9.38 mV, 6.35 mV             11.34 mV
======================================= ============================ ===========

The clock figures are from the final top, after its timing ECO. Block skew
was 90.9 ps before the ECO (`top_route_4`_). The ECO's twin leaf buffers for
the SRAM clock pins moved those pins, so 3.6 ps of the margin went there.

What this run does not cover
----------------------------

- The top's hold and delay buffers are not reduced (class 5 of the closure
  list). `top_cts_4`_ records where they sit and one trial.
- The supply ECO of the top (`top_ir_1`_) came after this run, so its sign-off
  is on a build that was not made by one ``make signoff``.

.. _walker_route_3: walker_route_3.rst
.. _top_route_4: top_route_4.rst
.. _top_cts_4: top_cts_4.rst
.. _top_ir_1: top_ir_1.rst
