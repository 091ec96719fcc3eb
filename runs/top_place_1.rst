Top placement 1: scan enable in the flow
========================================

This was the first placement of ``twe_top`` from its RTL, made with
``make -f flow/twe_top/top.mk top-place``. The walkers were placed from an
abstract of the walker's first placed database (164.052 by 117.18 um), so
every walker arc and the outline are estimates. The flow reads
``constraints/twe_top.sdc`` with no mode set, which leaves ``scan_en`` and
``test_mode`` free so that shift paths are seen by hold repair.

Cause
-----

Global placement ended 71 ps short at the slow corner, with 644 failing
endpoints after detailed placement. Every one of the worst paths started at
``scan_en``. The pin had the test budget of 300 ps and then fanned out over
a buffer tree to the scan enable of all 4,547 scan flops. From the report of
the resized placement::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_regs/core_rdata[23]$_SDFFCE_PN0P_
       300.00  300.00 ^ input external delay
        17.16  955.24 ^ u_regs/core_rdata[23]$_SDFFCE_PN0P_/SE (SDFHx1_ASAP7_75t_R)
                -68.37   slack (VIOLATED)

Timing repair closed it (``worst slack max 1.82``), but only by sizing the
scan enable tree for a 1 ns cycle that it never sees. In functional mode the
pin is held at 0, and in shift the cycle is 10 ns.

Fix
---

In the flow mode only, ``scan_en`` and ``test_mode`` get a multicycle setup
of 10 core cycles (the shift period) and keep their hold check at the
launch edge. The sign-off modes are unchanged, because sign-off reads the
file with ``SIGNOFF_MODE`` set to ``func`` or ``shift``. Run 3 below
carried the fix together with the link change of run record
``top_place_2``.

Results
-------

Flow mode, slow corner, estimated parasitics. The cell counts of these runs
include the 4,946 taps and end caps.

=============================== ============ ============
Figure                          Run 1        Run 3
=============================== ============ ============
Setup WNS, global placement     -71.4 ps     +49.4 ps
Setup TNS, global placement     -26,262.7 ps 0.0 ps
Endpoints repaired in 3_6       644          0
Setup WNS after 3_6             +1.8 ps      met
Hold WNS (ideal clocks)         +1.2 ps      +1.2 ps
Cells after resizing            24,228       24,342
Cell area                       3,125.7 um2  3,148.2 um2
=============================== ============ ============

Functional mode on the repaired database of run 3, read in a separate
OpenROAD session with both corners, gave +45.7 ps of setup at SS on
``u_score/g_queue[3].u_queue/count[4]`` and +1.2 ps of hold at FF with
ideal clocks. Run 2 was stopped during global placement when the merged
link registers of run record ``top_place_2`` were found.

Not checked
-----------

No clock tree was built, so hold and the latency of the walkers' clock
pins are open. Global routing was not run. The routability mode of global
placement ended at a weighted congestion of 1.037 without reaching its
target, which global routing must confirm.
