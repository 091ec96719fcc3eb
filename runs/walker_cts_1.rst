Walker clock tree trials
========================

These trials built the walker's clock tree on the stitched placement of
`walker_place_2`_, before the partial-sum, issue and child-offset paths were
moved in the RTL. They chose the buffer of the tree and the way in which the
banks are clocked. The tree of the walker must stay within 250 ps of
insertion from its clock pin and 80 ps of skew at SS (Walrus-TWE
specification, section "Clock tree").

First tree
----------

The first tree was built with ``CTS_BUF_LIST = BUFx12_ASAP7_75t_L``, clock
wires estimated on M5, the bank clock pins taken off the clock net before the
tree and hung on the nearest leaf buffer after it. The clock step then
re-read the constraints and repaired setup and hold at both corners with a
hold margin of 15 ps::

    CLOCK slow registers: 6632 pins, min 266.5 max 330.2 mean 298.0 skew 63.7 ps
    CLOCK slow macros: 10 pins, min 212.0 max 368.7 mean 330.2 skew 156.6 ps
    CLOCK slow clock pin arrival 48.8 ps
    CLOCK slow registers from the clock pin: 6632 pins, min 217.7 max 281.4 mean 249.2 skew 63.7 ps
    [INFO RSZ-0032] Inserted 4829 hold buffers.
    STAGE setup WNS -1.0 ps TNS -1.4 ps hold WNS 10.4 ps

The clock pin arrival is the delay of the port's driving cell in the
constraints. It belongs to the top's trunk, so the walker's own insertion is
counted from the pin. The farthest register was 31 ps over the budget. A gated
branch runs through eight stages: the root, two buffers, a leaf, the
``ICGx1`` (60 ps at SS) and two more buffers below the gate. The tree builder
then delayed the ungated registers with 15 buffers to match.

The banks arrived between 212.0 and 368.7 ps, 54 ps before the earliest
register and 38 ps after the latest. Some had been hung on leaves that drive
clock gates rather than registers (``g_feature[1]`` on ``clkbuf_leaf_7_clk``).
Leaves are now taken only where they drive register clock pins alone.

Trials
------

Each trial built the tree alone in a scratch session, without repair and
without the banks, and read the arrivals from the clock edge at SS:

========================== ================ ========= ========= ========= =========
Buffer                     Clustering       Min (ps)  Max (ps)  Skew (ps) Buffers
========================== ================ ========= ========= ========= =========
``BUFx12_ASAP7_75t_SL``    stock            246.7     274.6     27.9      975
``BUFx12_ASAP7_75t_SL``    30 sinks, 60 um  246.2     300.2     54.0      787
``BUFx12_ASAP7_75t_L``     30 sinks, 60 um  276.4     324.7     48.3      786
========================== ================ ========= ========= ========= =========

Larger clusters saved a fifth of the buffers but doubled the skew. The tree
is therefore built of ``BUFx12_ASAP7_75t_SL`` with the stock clustering. Its
buffers raise the SLVT share by about 3 points, against a limit of 25%.

Not checked
-----------

These trees were not routed. The figures rest on clock wires estimated on M5
and on the typical-only bank views.

.. _walker_place_2: walker_place_2.rst
