Top placement 2: link registers beside the walkers
===================================================

The RTL puts one register stage on each direction between the top's units
and each walker (``twe_top_link``, one instance per walker). The flow is
meant to place each walker's stage beside that walker's pins.
``flow/twe_top/stages.tcl`` finds these registers by their nets and holds
them there through global placement. Runs 1 to 4 used the walker abstract of
164.052 by 117.18 um.

Cause
-----

In run 1 the hook held only 36 registers per walker, all of them on walker
outputs. Two faults hid the rest.

Synthesis had merged the equal link registers of the four walkers. The slot
ready, thread count, memory test start and walker reset each came from one
flop that drove all four walkers, so no register could stand beside any one
of them. From the floorplan database of run 1::

    doc_slot[0] net g_link\[0\].u_link.doc_slot\[0\] bterms 0 iterms 5
       u_walker3 twe_walker doc_slot[0]
       u_walker2 twe_walker doc_slot[0]
       u_walker1 twe_walker doc_slot[0]
       u_walker0 twe_walker doc_slot[0]
       _6998_ INVx1_ASAP7_75t_R Y

The scan flops have only a QN output, so every walker input is driven
through an inverter. The scan swap also loops QN into SI until the chains
are stitched, so the register's own output net has three pins, and the hook
rejected it.

Fix
---

``flow/twe_top/synth_keep.tcl`` keeps each ``twe_top_link`` instance as a
module of its own during synthesis, so that its registers can't merge with
those of another walker. This added 33 flops (4,580 in place of 4,547). The
hook now follows one inverter back to the register and ignores scan pins
when it counts the cells on a net. It then held 125 registers and their
inverters beside each walker, 856 cells in all.

Results
-------

Flow mode, slow corner, estimated parasitics. The cell counts of these runs
include the 4,946 taps and end caps.

=============================== ============ ============
Figure                          Run 3        Run 4
=============================== ============ ============
Registers held per walker       36           125
Setup WNS, global placement     +49.4 ps     +115.7 ps
Setup WNS after 3_6             met          +98.7 ps
Setup TNS                       0.0 ps       0.0 ps
Hold WNS (ideal clocks)         +1.2 ps      +1.3 ps
Cells after resizing            24,342       24,395
Cell area after resizing        3,148.2 um2  3,164.4 um2
=============================== ============ ============

In run 4 the worst path after repair ran from walker 3's stall register in
the vertical channel to the staging logic in the band::

    Startpoint: g_link[3].u_link/ld_stall$_SDFF_PN0_
    Endpoint: u_doc_stage.used[1]$_SDFFE_PN0P_
                                 98.65   slack (MET)

Not checked
-----------

Functional mode was not timed on run 4, because its walker views were
replaced before the run ended. No clock tree was built and global routing
was not run.
