Top clock step with scan chains ordered by clock leaf
======================================================

This trial asked where the top's hold buffers come from and whether the
scan chains cause them. It ran on a copy of the placed and stitched top of
`closure_1`_ (commit ``66cf18e``), at 2 and 3 threads, and was stopped at
global route. Nothing of it is in the flow.

Where the hold buffers sit
--------------------------

``flow/twe_top/buffer_report.tcl`` follows every hold buffer chain from its
driver to its loads and groups the chains by what they join. On the final top
of `closure_1`_ (after the timing ECO)::

    BUFFERS hold 3844 buffers in 2630 chains, 280.2 um2
    HOLD   3125 buffers  2260 chains    227.8 um2  register(clk) -> register(clk) SI
    HOLD    216 buffers    64 chains     15.7 um2  port s_axis_tdata -> register(clk) D
    HOLD    160 buffers    73 chains     11.7 um2  logic -> register(clk) D
    HOLD    121 buffers    60 chains      8.8 um2  walker -> register(clk) D
    TRUNK    393  BUFx4_ASAP7_75t_R -> trunk
    TRUNK    487  BUFx4_ASAP7_75t_R -> tree
    BUFFERS cells 26159 without fill, taps and decaps, 3674.0 um2

Four in five hold buffers sit on scan shift paths, from one flop's QN to the
next flop's SI. The chains are stitched by location before the tree is
built. After the tree, 1,446 of the 4,549 scan links join two flops on the
same clock leaf, and none of those needs a buffer. Of the 3,103 links between
leaves, 2,209 took buffers at the clock step, since a leaf can reach its
flops up to 60 ps after its neighbour.

Leaf order
----------

In the trial, the clock step ordered the flops of each run of directly
linked flops again after the tree and before repair: leaf by leaf, the
nearest leaf next, nearest flop next within a leaf, with both ends of each run
kept so that ports, lockup latches, repeaters and each chain's last flop stay.

================================== ================ ===============
Clock step                         `closure_1`_     Leaf order
================================== ================ ===============
Scan links on one leaf             1,446            3,519
Hold buffers inserted              3,806            1,835
Cells after the clock step         25,917           23,946
Setup, hold after the clock step   +21.7, +14.6 ps  +21.7, +14.9 ps
Global route overflow              0                56 (M4)
================================== ================ ===============

Global route then failed (GRT-0116) on two gcells at x = 83.2 um, y = 133 to
135 um, where the band meets the horizontal channel. Those gcells hold the
crossing repeaters, the score queue and the clock trunk, and run at M4's
capacity in `closure_1`_ as well. The overflowing nets were not scan nets.
A second trial cut each run where it passes between the band and the
channels and gave M4 a track reserve of 22% in place of 25%. It routed with
no overflow, but repair after global route started from -108 ps on a clock
gate enable of the score queue and stopped at -55.7 ps, and added 655 hold
buffers (233 in `closure_1`_). The nets of that corner had detoured.

Leaf order halves the hold buffers at the clock step, but the band's east
edge has no routing margin for any change of the placement there. The
channel mouth needs room first (a placement blockage or a looser band), and
then the order can be tried again. The reorder script is not committed.

.. _closure_1: closure_1.rst
