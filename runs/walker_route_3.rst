Walker build from the frozen RTL
================================

The walker of `walker_route_2`_ was placed and routed from a synthesis made
before the last RTL changes of `rtl_freeze`_. This run is the walker that
``make walker-views`` builds from the frozen commit, from synthesis to its
three views, at 8 threads. The sign-off command was then run with every check
(``signoff run signoff/twe_walker.toml --record``). Timing rests on the
typical-only SRAM views with a 10% derate, so every slack below is an
estimate.

Flow
----

The flow and its settings are those of `walker_route_2`_. Synthesis gave
29,691 cells. Detailed route took 1 h 37 min (8 threads, 16.3 GB peak) and
ended with no violations. The timing ECO swapped 125 cells in one round::

    [INFO FLW-0970] eco: round 0, 8 failing endpoints, 125 cells swapped

The clock step reported::

    CLOCK slow registers from the clock pin: 6827 pins, min 185.8 max 234.2 mean 210.7 skew 48.5 ps

Measured on the final database with its own parasitics
(``make walker-clock-span``), the registers are clocked 177.9 to 224.4 ps
after the clock pin. The top's clock step reads that span.

Sign-off
--------

============================ ================== ================== ==================
Figure                       Limit              `walker_route_2`_  This run
============================ ================== ================== ==================
Setup slack, SS              0 ns               +9.0 ps            +3.4 ps
Hold slack, FF               0 ns               +6.4 ps            +6.4 ps
Clock pin slew at TT         60 ps              50.7 ps            58.2 ps
Static drop, worst rail      0.6%               0.397%             0.347%
Power, virus run at SS       (none)             23.44 mW           23.45 mW
Cell area                    (none)             5,441.2 um2        5,387.5 um2
Placed cells                 (none)             (not kept)         37,450
============================ ================== ================== ==================

The run ended ``SIGNOFF PASS twe_walker: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record``. DRC found no violation,
and the router none. Coverage is 100% of lines and 99.35% of branches, and
the mutants check caught 93.3% (90% in control).

The setup margin is 3.4 ps, at the slow corner, on the paths from the refill
read pointers into the feature banks that the ECO works on. The clock pin
slew is 1.8 ps under its limit.

.. _walker_route_2: walker_route_2.rst
.. _rtl_freeze: rtl_freeze.rst
