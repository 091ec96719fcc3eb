Top floorplan
=============

The top is sized from the walker abstract, so it follows the walker outline
without a setting of its own. ``flow/twe_top/geometry.tcl`` reads the
walker master and the placement site, and every position below comes from
those two and the macro sizes. The figures are those of runs 7 to 9
(``make -f flow/twe_top/top.mk top-place``), whose walker abstracts were
written from the 8-thread walker placement of 176.526 by 126.09 um.

Outline
-------

The four walkers form a 2 by 2 array. Channels of at most 12 um lie between
them, and the top's band runs along the west edge. The core is kept two rows
inside the die, so that no rail lies on the die edge, and the walkers and
the macros stand inside the core, as ``place_macro`` requires.

=================== ============================================== ==========
Quantity            Derivation                                     Value (um)
=================== ============================================== ==========
Walker              abstract LEF                                   176.526 x 126.09
Core margin         two rows of 0.27                               0.54
Horizontal channel  12 snapped down to whole rows                  11.88
Vertical channel    12 snapped down to whole sites of 0.054        11.988
Block height        2 x 126.09 + 11.88 + 2 x 0.54                  265.14
Block width         1.6 x 265.14 on the site grid                  424.224
Band                424.224 - 2 x 0.54 - 2 x 176.526 - 11.988      58.104
=================== ============================================== ==========

``place_macro`` lifts a macro by up to one M4 pitch (0.048 um) to put its
pins on tracks. The north row and the staging pair therefore start one pitch
lower, and the horizontal channel came out at 11.832 um::

    [INFO MPL-0035] Macro u_walker0 placed. Bounding box (58.644um, 138.480um), (235.170um, 264.570um). Orientation R0
    [INFO MPL-0035] Macro u_walker2 placed. Bounding box (58.644um, 0.558um), (235.170um, 126.648um). Orientation MX
    Walker channels 11.988 um vertical, 11.832 um horizontal

Macros
------

The walkers are taken in name order. North walkers stand ``R0`` and south
walkers ``MX``, so every walker clock pin, the lowest pin of its west edge,
lies at the horizontal channel. Every walker pin edge faces west, toward the
band or the vertical channel.

The staging pair stands flush with the north and west core edges, ``MY``
beside ``R0``, so that both pin columns face a pair channel of 18.18 um. A
strip of 6.48 um is kept between the pair and walker 0 for that walker's
port registers. The score table stands ``MY`` below the pair, 4.32 um (two
keep-outs) lower, with its pins toward the band.

======================================== =================== ====== ==================
Instance                                 Master              Orient Lower left (um)
======================================== =================== ====== ==================
``u_walker0``                            ``twe_walker``      R0     58.644, 138.480
``u_walker1``                            ``twe_walker``      R0     247.158, 138.480
``u_walker2``                            ``twe_walker``      MX     58.644, 0.558
``u_walker3``                            ``twe_walker``      MX     247.158, 0.558
``u_doc_stage.u_stage0/u_macro``         ``fakeram_256x128`` MY     0.540, 180.576
``u_doc_stage.u_stage1/u_macro``         ``fakeram_256x128`` R0     35.444, 180.576
``u_score/u_table/u_macro``              ``fakeram7_256x32`` MY     0.540, 134.256
======================================== =================== ====== ==================

Pins
----

The 109 stream and score pins are spread on M5 across the top of the band,
0.52 um apart, stream first from the west. The clock is on M4 at the
southwest corner, 1.0 um above it. The 120 reset, test and register port
pins are spread on M4 up the band's west edge, from 2.5 um to the keep-out
of the score table, 1.08 um apart, in the order ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``, then the register port.

Power grid
----------

The grid is written in ``flow/twe_top/pdn.tcl``. pdngen cuts the core grid
wherever a walker stands, so M5 to M7 serve the band and the channels, and
M8 and M9 run over the whole block.

====== ========= ====================== ========== ===============================
Layer  Direction Width and spacing (um) Pitch (um) Use
====== ========= ====================== ========== ===============================
M1, M2 H         0.018                  0.54       rails
M5     V         0.12, 0.072            5.4        band and channels
M6     H         0.288, 0.096           5.4        band and channels
M7     V         0.544, 4.856           10.8       band and channels
M8     H         1.6, 3.4               10.0       mesh, joins the walkers' M7 pins
M9     V         2.0, three per column  50 a rail  under the bump columns
====== ========= ====================== ========== ===============================

Each rail has a bump column every 50 um, VDD from x = 25 um and VSS from
x = 50 um. Each column carries three M9 straps 5 um apart, so that the drop
analysis can feed a rail on the straps across the pad. pdngen silently
dropped the middle strap when they stood 4 um apart, and kept all three at
5 um. The via arrays above M6 use a cut pitch of 0.078 um (V6, V7) and
0.114 um (V8). ``check_power_grid`` found every shape of VDD and of VSS
connected on the floorplan and on the placement of run 7, and on the
placement of run 9. pdngen warned 109 times (PDN-0110)
that it could place no via where an M5 strap ends on the edge of an SRAM's
M4 supply pin.

Not checked
-----------

The drop analysis was not run, and its bump positions must be given to
sign-off as ``power.sources``. The band's utilization is left at what the
outline gives, 21.2% of the band's free area in run 9.
