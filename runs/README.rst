Runs
====

Each run that decided something has a record in this folder. Figures are from
the tool reports of that run. Timing rests on the typical-only SRAM views with
a 10% derate, so every slack here is an estimate. Clocks are ideal until the
clock tree is built, and the overflow of a placed run comes from a trial
global route.

============================== ============== ======== ======== ======== ======== ===== ===========
Run                            Stage reached  WNS (ps) TNS (ps) Hold     Overflow DRC   Cell area
                                                                (ps)                    (um2)
============================== ============== ======== ======== ======== ======== ===== ===========
`walker_synth_1`_              synthesis      n/a      n/a      n/a      n/a      n/a   4,139.6
`walker_place_1`_              placement      0.8      0.0      1.1      n/a      n/a   4,792.5
`walker_place_2`_              placement      1.3      0.0      1.1      0        n/a   4,616.9
============================== ============== ======== ======== ======== ======== ===== ===========

`walker_outline`_ derives the walker's outline, macro rows, pins, grid and
port budgets. `walker_threads`_ records the choice of ``THREADS``.

.. _walker_synth_1: walker_synth_1.rst
.. _walker_place_1: walker_place_1.rst
.. _walker_place_2: walker_place_2.rst
.. _walker_outline: walker_outline.rst
.. _walker_threads: walker_threads.rst
