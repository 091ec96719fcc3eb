Hold ECO, second trial
======================

The ECO stage (``flow/twe_top/eco_hold.tcl``) was run on a copy of the routed
database of `top_route_3`_, with the slack tables of that build's sign-off
run, at three threads beside the build of `top_route_4`_. Timing rests on the
typical-only SRAM views, so every slack here is an estimate.

Since `top_hold_eco_1`_ the stage routes again when a pin loses its access
point (DRT-1231): it takes out that net's wires and starts over, up to four
times. The trial did not reach that point.

What was run
------------

The stage found 25 endpoints below its target of 3 ps and put 34 BUFx2 in
front of them::

    [INFO FLW-0943] hold ECO: 25 endpoints below 3.0 ps in 6 sign-off tables
    [INFO FLW-0946] hold ECO: g_link[3].u_link/doc_valid$_SDFF_PN0_/SI at -20.2 ps gets 3 buffers
    [INFO FLW-0946] hold ECO: g_link[1].u_link/ld_valid$_SDFF_PN0_/SI at -18.6 ps gets 3 buffers

Pin access took 8.5 minutes. Track assignment then took up every wire of the
top again, as in the first trial, and the first pass of the detailed router
worked on the whole die for 46 minutes::

    [INFO DRT-0184] Done with 110043 vertical wires in 15 frboxes and 81185 horizontal wires in 10 frboxes.
    [INFO DRT-0199]   Number of violations = 732.
    [INFO DRT-0267] cpu time = 02:15:22, elapsed time = 00:45:51, memory = 14354.71 (MB)

The trial was stopped in the second pass, because at this rate it would not
end before the next build needed the cores.

Finding
-------

The global router's guides cover every net of the loaded database, and a
detailed router started in a new session routes every net that has guides.
An ECO in its own session therefore costs a whole detailed route of the top
(about an hour at twelve threads), however few cells it adds. The stage keeps
that form; it is run at the build's twelve threads, once, after the build's
own sign-off timing, with the setup repair and the hold buffers in one pass
(`top_route_4`_).

Not checked: whether the router would have reached zero violations, and
whether DRT-1231 would have come up.

.. _top_route_3: top_route_3.rst
.. _top_route_4: top_route_4.rst
.. _top_hold_eco_1: top_hold_eco_1.rst
