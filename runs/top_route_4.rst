Top with the crossings after stitching and a timing ECO
=======================================================

The top was rebuilt from placement with ``make top-final`` at 12 threads,
and its timing ECO (``make top-eco``) was run on the routed database. The
walker is that of `walker_route_3`_. Timing rests on the typical-only SRAM
views, so every slack here is an estimate.

Changes against `top_route_3`_
------------------------------

Each comes from a path or pin that sign-off read on `top_route_3`_:

- The crossing step runs again after the top's scan chains are stitched.
  The chains join registers on both sides of the channels, and those nets
  had no repeaters (``wire8763/A`` at 512 ps). The second pass puts 112
  repeaters on 26 such nets. Obstructions that stand are kept, and nets that
  already carry repeaters are left alone.
- The crossing step moves a gate beside an east walker back to its loads
  when that leaves fewer crossings. At global placement it moved none: the
  reset gates that crossed twice (38 ps short on ``g_link[1].u_link/ld_stall``)
  took their reset from a buffer at the channel crossing, which counts as
  the east side. After stitching it moved six repair buffers.
- Repair after the tree and after global routing aims 20 ps above zero in
  setup, the gap between the global route's estimate (+0.4 ps) and the
  routed database (-37.9 ps) on `top_route_3`_.
- Repair after global routing aims 10% below the slew limit, since sign-off
  read 2% over it on nets that repair had left just below.
- The clock step buffers leaf wires over 50 um (``repair_clock_nets
  -max_wire_length 50``), since the leaves that broke the 60 ps clock slew
  limit spread their registers over 80 to 120 um, and those within 50 um
  reached at most 41 ps at TT.

Flow
----

================================ ================ ======================
Step                             `top_route_3`_   This build
================================ ================ ======================
Setup after the clock step       +0.9 ps          +21.7 ps
Hold after the clock step        +13.3 ps         +14.6 ps
Hold buffers at the clock step   4,156            3,806
Setup after global route         +0.4 ps          +26.6 ps
Hold after global route          +13.6 ps         +14.6 ps
Detailed route                   about 60 min     73 min, 0 violations
Flow setup on the routed top     -37.9 ps         -26.1 ps
Flow hold on the routed top      -24.1 ps         -3.4 ps
================================ ================ ======================

Global route had no overflow (3,235,074 tracks, 13.6% used). The routed top
holds 26,155 cells (3,673 um2 without fill): 4,039 hold buffers, 889 clock
trunk and delay buffers, 1,115 crossing repeaters. The clock step's tree
repair put 30 buffers on 14 leaf nets.

``make top-crossing-report`` (flow parasitics, worst over the flow's
corners) finds 26 nets of over 60 um across the west edge of the vertical
channel, with a worst slew of 97.7 ps and a worst wire delay of 27.9 ps
(``place4104/A``), against 43 nets, 512 ps and 169 ps on `top_route_3`_ and
206 nets, 809 ps and 263 ps on `top_route_2`_. ``top_crossings_route_4.png``
shows them: every one is a repeater step in the horizontal channel next to
the vertical one, and none runs along a die edge.

Sign-off of the routed database
-------------------------------

The timing run that the ECO reads (``signoff run --only slack``) found one
miss::

    figures: period_ns=1 setup_slack_ns=-0.017409 hold_slack_ns=0.002073

Setup misses only on ``scan_out[4]``, by 17.4 ps in func at SS, behind walker
1's ``scan_out[0]``: 433 ps from the walker's clock pin to its port, then
four crossing repeaters, two band buffers and 455 ps in all to the port on
the west edge. The reset path of `top_route_3`_ now has +51.9 ps, and the
next worst setup endpoint +6.0 ps. Hold is met everywhere, worst +2.1 ps.

A run of the layout checks on the same database (clocks, electrical,
routing, power, ir, lvs, grid, placement, macros, structure, crossings) at
three cores passed all of them but two::

    FAIL  electrical   13 of 14 items passed, 742 s
            fail pending/slew/*: nothing fails under the pending row twe_top:electrical:slew/*: remove the row
    OPEN  clocks       14 of 16 items passed, 1109 s
            fail slew/func/TT: 71.569 ps (at most 60), u_stream_rx/in_data[59]$_DFF_P_/CLK; 18 of 4581 pins over

No pin is over the data slew limit any more. The 18 clock pins are all on
``clkbuf_leaf_49_clk_regs``, a BUFx12 leaf of 30 registers at the north end
of the band, on which the clock step had also hung the clock pins of both
stage SRAMs.

The flat timing script (``scripts/flat_timing.tcl``) was run by hand on the
sign-off netlists and parasitics of this database and of the walker, one
session per corner and mode::

    flat_timing: SS func  setup WNS     -15.5 ps  TNS        -15.5 ps (limit 0) FAIL
    flat_timing: SS func  hold  WNS       9.2 ps  TNS          0.0 ps (limit 0) PASS
    flat_timing: SS shift setup WNS     890.6 ps  TNS          0.0 ps (limit 0) PASS
    flat_timing: FF func  hold  WNS       0.5 ps  TNS          0.0 ps (limit 0) PASS
    flat_timing: FF shift hold  WNS       6.4 ps  TNS          0.0 ps (limit 0) PASS

The clock tree script (``scripts/clock_tree.tcl``) on the same files gave an
insertion delay of 554.4 ps against 595 ps, 49.1 ps of skew in each walker
and 90.9 ps across the block against 100 ps (536.8 ps and 75.1 ps on
`top_route_2`_). The top's registers span 463.5 to 553.7 ps.

The one miss of the flat timing is the same path to ``scan_out[4]``, from
``u_walker1/u_threads/g_root[53].root_q[8]``. The functional setup miss of
`top_route_2`_ on ``scan_in[13]`` into walker 3 is gone.

Timing ECO
----------

The ECO stage read those tables and sign-off's extraction, and in one pass:

- put the SRAM clock pins that share a leaf with registers on a twin of
  that leaf's buffer, on the same input net, so that the SRAMs keep their
  arrival (``clkbuf_leaf_49_clk_regs`` and ``clkbuf_leaf_36_clk_regs``);
- repaired slew with a 10% margin (one buffer) and setup with a 10 ps
  margin (five cells resized). On sign-off's extraction the flow read
  ``scan_out[4]`` at -26.1 ps before and -15.5 ps after; the repair found no
  buffer that helps (RSZ-0062);
- put one BUFx2 in front of the hold endpoint under 3 ps.

As `top_hold_eco_2`_ showed, the detailed router then takes up the whole top.

The first start of the stage read only register setup and hold from the
tables, so it saw no setup miss, and was stopped. The second stopped after
41 minutes, in the router's third pass::

    [ERROR DRT-1231] Pin u_score/g_queue\[3\].u_queue/g_entry\[2\].value_q\[6\]$_DFF_P_/SE does not have access point
    [ERROR FLW-0949] timing ECO: detailed route stopped: DRT-1231

The error that reaches the script carries only its number, so the stage did
not find the pin and stopped instead of routing that net again. It now reads
the pin from its log, and ``flow/twe_top/eco_route_pins.txt`` lists the pins
that lost access in an earlier run, whose nets are routed again with the
ECO's own from the start. The third start carries that pin. It routed clean in 66 minutes (758
violations after the first pass, none after the fourth) and finished at
23:10.

Sign-off after the ECO
----------------------

The whole run on the ECO's database (``signoff run signoff/twe_top.toml -j
11 --record``) passed every check, DRC in 2,600 s::

    figures: ... power_mw=102.74 period_ns=1 setup_slack_ns=0.01869 hold_slack_ns=0.003819
    SIGNOFF PASS twe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +18.7 ps, on ``scan_out[4]`` itself (-17.4 ps before), hold +3.8 ps
at FF, and the worst clock pin slew 37.0 ps at TT. The flow had read
``scan_out[4]`` at -15.5 ps after its resizing; the new route of the whole
top gave the rest, which the record cannot split further. Flat timing on the
same files passes every session: setup +3.4 ps at SS in func, hold +0.2 ps
at FF in func and +6.4 ps in shift.

.. _walker_route_3: walker_route_3.rst
.. _top_route_3: top_route_3.rst
.. _top_route_2: top_route_2.rst
.. _top_hold_eco_2: top_hold_eco_2.rst
