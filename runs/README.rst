Runs
====

Each run that decided something has a record in this folder. Figures are from
the tool reports of that run. Timing rests on the typical-only SRAM views with
a 10% derate, so every slack here is an estimate.

============================== ============== ======== ======== ======== ======== ===== ===========
Run                            Stage reached  WNS (ps) TNS (ps) Hold     Overflow DRC   Cell area
                                                                (ps)                    (um2)
============================== ============== ======== ======== ======== ======== ===== ===========
`walker_synth_1`_              synthesis      n/a      n/a      n/a      n/a      n/a   4,139.6
============================== ============== ======== ======== ======== ======== ===== ===========

.. _walker_synth_1: walker_synth_1.rst
