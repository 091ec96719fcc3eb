Top clock tree, first attempts
==============================

The top was taken from its placement through scan to the clock step with
``make top-final``, on the routed walker's views. None of the attempts got
past the clock step, so the top has no routed database, GDS or sign-off run
yet.

Leaf over a walker
------------------

The tree builder clocks the band's and channels' registers, and the trunk to
the walkers is added after it. With the flow's own clock step, detailed
placement failed on one leaf buffer::

    [INFO DPL-0035]  clkbuf_leaf_16_clk
    [ERROR DPL-0036] Detailed placement failed.

The buffer stood at (149.3, 264.6) um, over walker 0, and drove only a
repeater at (237.4, 234.6) um in the vertical channel. Neither a cluster
diameter of 40 um nor ``-obstruction_aware`` moved it. The top now has a clock
step of its own (``flow/twe_top/cts.tcl``), which legalizes the tree with a
displacement limit large enough to reach a row.

Trunk and balancing
-------------------

``flow/twe_top/cts_post.tcl`` then stopped because the walker clock pins had
been taken off the clock net before the tree and had no net to be driven
from (ODB-0440). They are now put back on the clock port's net before the
branches are built. The next attempt built the trunk and the branches, but
its figures were far from the budgets::

    [INFO FLW-0985] clock tree: walker pins west 870.6 east 880.8 ps, registers 695.5 ps against 1047.5 ps, 50 trunk buffers
    CLOCK slow registers: 4581 pins, min 83.1 max 763.4 mean 652.8 skew 680.3 ps
    STAGE setup WNS -350.9 ps TNS -20446.1 ps hold WNS -316.7 ps
    [ERROR RSZ-0060] Max buffer count reached.

The walker pins arrive at 870 ps against a trunk budget of 345 ps, and the
balancing loop used all 40 rounds. The cause has not been found yet. The
trunk stages are single BUFx12 cells on estimated M5 wires, and the slews and
the delay of each stage have not been read. This is the next work on the top.
