Top clock tree, balanced
========================

The top was taken from its scan database through the clock step with
``make top-cts`` (4 threads), on the routed walker's views. The figures below
are the flow's, on wires estimated from placement at the slow corner.

Cause of the late trunk
-----------------------

The first attempt (`top_cts_1`_) reached the walker clock pins at 870 ps. The
trunk itself was not slow: a trace of each stage read 28 ps at the corner
buffer, 139 ps at the root, 178 ps at the west walkers and 261 ps at the east
walkers. The register tree was the cause. Its latency reached 760 ps for
three reasons:

* The tree builder takes the 72 clock gates for macros and clustered them up
  to 353 um apart, with 330 um of wire from a leaf to a gate. Their branch took
  350 ps, and the builder delayed every ungated register to match with six
  delay buffers.
* The register branch left the trunk at the root, 160 um from the corner, and
  ran back to the corner where the tree builder had started the tree.
* The balancing loop added a 35 ps buffer for each 6 ps of difference, so it
  alternated between the two walker branches for all 40 rounds.

Changes
-------

* The clock gates are clustered like registers (``-macro_clustering_max_diameter 40
  -macro_clustering_size 8``). The gated registers now lie within 30 ps of
  each other.
* One buffer at the corner drives both the register branch and the trunk.
* The 24 registers in the vertical channel hang on a tap at the crossing of
  the channels, which the east branch drives. Before, the tree was centred on
  the channel crossing and the band's north end came out 100 ps late.
* Each balancing loop stops at the first buffer that passes its target and
  keeps whichever of the last two is closer.
* Registers more than 90 ps before the latest get a delay buffer of their own.

Result
------

::

    [INFO FLW-0985] clock tree: walker clock pins west 286.1 east 295.0 ps after 3 delay buffers
    [INFO FLW-0986] clock tree: top registers 475.5 to 581.4 ps, walker registers 457.4 to 575.1 ps after 4 delay buffers
    [INFO FLW-0990] clock tree: channel registers 497.0 to 515.5 ps after 6 delay buffers
    [INFO FLW-0992] clock tree: 183 early registers on 18 delay buffers, top registers 495.3 to 581.4 ps
    STAGE setup WNS -133.2 ps TNS -7514.6 ps hold WNS -107.4 ps
    STAGE cells 24366 area 3611.2 um2 utilization 85.7% SLVT 2.5% LVT 5.6%
    STAGE setup WNS -61.0 ps TNS -2667.0 ps hold WNS 12.2 ps

The walker's span is read from its Liberty view (171.8 to 280.6 ps after the
pin), which is wider than the 190.1 to 255.9 ps that the walker's own run
measured over its registers. With the measured span, the walkers' registers
lie between 476 and 551 ps, and the block's registers between 476 and 581 ps,
which is 105 ps against the 100 ps limit. These are estimates before routing.
The insertion and skew over the registers of all levels are measured by the
project's clock tree script on the routed top.

After the repair, every failing setup endpoint is a scan enable pin. The flow
leaves ``scan_en`` free in the functional constraints, so that shift paths get
hold repair, and sign-off holds it at 0 in that mode. The worst functional
endpoint of ``clk`` has 0.3 ps of slack. Hold repair added 4,108 buffers:
2,050 of their chains end on a scan input, because the chains were stitched
by location before the tree was built.

.. _top_cts_1: top_cts_1.rst
