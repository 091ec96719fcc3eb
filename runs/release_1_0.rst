Release 1.0
===========

The release bars were run with ``signoff run signoff/NAME.toml --release`` at
both levels, at commit ``25d7f66``, on the build of `closure_2`_: a fresh
clone of ``e8c17b8`` whose ``make signoff`` rebuilt every stage from an empty
folder, then ``make signoff`` again at ``f651394``, which redid the top's
timing ECO and every step after it and passed all 13 steps. From
``e8c17b8`` to ``25d7f66`` only the timing ECO's script and settings
(``f651394``) and records changed, so at ``25d7f66`` every stage of the
build is current. Each release run had its own output folder, with 4 and 6
cores. Timing and power rest on the typical-only SRAM views, so every slack
and drop here is an estimate.

Sign-off
--------

::

    $ signoff run signoff/twe_walker.toml --release --out build/release/twe_walker -j 4
    SIGNOFF PASS twe_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    $ signoff run signoff/twe_top.toml --release --out build/release/twe_top -j 6
    SIGNOFF PASS twe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the run as a release run with no check left out. The
walker's took 1,320 s and the top's 2,747 s, most of it in the top's DRC.
The release runs' ``record`` check compared every figure of
``runs/signoff.csv`` with what it measured, and each agreed; their
``goals`` check held the die areas to the outlines (22,258 against 22,300
um2, 112,479 against 112,600 um2) and the top's bench to 255.81 cycles per
document against 256.

================================== ================= =================
Figure                             twe_walker        twe_top
================================== ================= =================
Setup slack, worst of every mode   +3.4 ps           +31.2 ps
and corner
Hold slack, worst                  +6.4 ps           +4.0 ps
Power, virus run                   23.45 mW          102.74 mW (block)
Worst drop at virus power, VDD     0.328%            0.851%
Worst drop at virus power, VSS     0.347%            0.732%
Die area (goal)                    22,258 um2        112,479 um2
Cell area                          5,387.5 um2       3,675.8 um2
Cells of all levels                n/a               127,890
================================== ================= =================

The top's setup and hold in each mode and corner, and those before its
supply ECO, are in `closure_2`_.

The project's scripts
---------------------

From the second pass of `closure_2`_, on the same build:

======================================= ============================ ===========
Script                                  Figure                       Limit
======================================= ============================ ===========
Clock skew in each walker               49.0 to 49.1 ps              80 ps
Clock skew across the block             97.1 ps                      100 ps
Insertion delay                         556.0 ps                     595 ps
SLVT share                              3.08% walker, 2.61% top,     25%
                                        3.01% block
Flat timing, setup, worst mode          +3.4 ps (SS func)            0 ps
Flat timing, hold, worst mode           +2.5 ps (FF func)            0 ps
Unknown control outputs after reset     0 in 647 cycles              0
Scan shift, 20 chains                   0 mismatches                 0
Virus against workload cell power       11.20 to 10.77 mW walker,    virus higher
                                        5.34 to 5.19 mW top
Supply strap spacing, M8 and M9         closest 1.020 um             1 um
Block drop at 1.25 times virus power    1.474% VDD, 1.349% VSS       3%
Hand-off views read back                VIEWS CHECK PASS             pins equal,
                                                                     1 ps
======================================= ============================ ===========

IR tables
---------

No hot spot is left at either level (``make ir-hotspots``: 5.67 mV at the
top, 1.89 mV in the walker). The worst points, and the six hot spot windows
of the top before its supply ECO, are tabled in `closure_2`_, with the maps
``runs/ir_twe_*_before.png`` and ``runs/ir_twe_*_after.png``.

============== ======== ======== ============ ============================
Level, rail    Worst    Share    Limit        Place (um)
============== ======== ======== ============ ============================
walker, VDD    2.07 mV  0.328%   0.6%         (106.5, 48.9), a clock leaf
walker, VSS    2.19 mV  0.347%   0.6%         (2.2, 112.3), a hold buffer
top, VDD       5.36 mV  0.851%   1.8%         (332.6, 201.5), walker 1's
                                              supply pins
top, VSS       4.61 mV  0.732%   1.8%         (24.8, 261.4), an SRAM clock
                                              buffer
============== ======== ======== ============ ============================

Views
-----

``make views views-check`` wrote and read back the hand-off views at
``25d7f66`` (``VIEWS CHECK PASS``: 141 walker pins and 230 top pins alike in
LEF, Liberty at SS, TT and FF and the netlist; one walker port path within
0.000 ps of the flat figure at SS, against 1 ps). Each level's
``build/handoff/LEVEL/manifest.csv`` names 11 views and 5 source files with
size, SHA-256, source, run folder and commit. The top's, shortened:

=================== =========== =========== ================================================
File                Bytes       SHA-256     Made from
=================== =========== =========== ================================================
twe_top.gds         131,135,972 261b9784    6_final.gds
twe_top.lef         38,223      a64836a3    6_final.odb
twe_top.v           4,458,689   fd271a2b    6_final.v
twe_top_SS.lib      170,590     95de335f    6_final.odb, .spef, .sdc, walker SS model
twe_top_TT.lib      170,298     cce8f9d0    6_final.odb, .spef, .sdc, walker TT model
twe_top_FF.lib      170,183     9b064897    6_final.odb, .spef, .sdc, walker FF model
twe_top_SS.spef     48,253,341  480ccbe8    6_final.spef, and the same for TT and FF
twe_top_func.sdc    107,473     1a17cd30    6_final.odb, .spef, the top's constraints
twe_top_shift.sdc   99,996      c54de349    6_final.odb, .spef, the top's constraints
6_final.odb         143,506,230 8537dfc5    source, run folder flow_top/.../eco
=================== =========== =========== ================================================

The SHA-256 is cut to its first eight digits here. Every row names commit
``25d7f66`` and the run folder ``build/flow_top/results/asap7/twe_top/eco``.

What the release leaves open
----------------------------

- The top keeps 3,863 hold buffers, 3,125 of them on scan links between
  clock leaves, and 880 clock delay buffers (``signoff/pending``); one trial
  of scan chains ordered by clock leaf (`top_cts_4`_) is all that was tried.
- The walker's timing model at FF reads hold on the link-to-walker pins
  about 10 ps better than the flat netlist, since the timing model writer
  sets those hold constraints about 11 ps below the walker's own timing
  (design review, case 36). The top covers it with a hold margin on walker
  pins, and flat timing passes. The views' read-back compares one port path
  at SS only, so it does not see it, and the top's own hand-off models may
  carry the same offset on their inputs.
- The SPEF views at SS, TT and FF are one extraction, the flow's, copied
  three times; sign-off extracts each corner itself.

.. _closure_2: closure_2.rst
.. _top_cts_4: top_cts_4.rst
