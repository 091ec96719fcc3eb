Walker SRAM clock pins on leaf buffers of their own
===================================================

The clock check of the block judged insertion delay over the registers
alone. The walker's ten SRAM clock pins are clock sinks too, and they were
its latest. The walker's clock step took them off the clock net before the
tree was built and then hung each one on the nearest leaf of the register
tree. Every leaf so chosen took two SRAM pins of 25 fF each (the fakeram
view's clock pin) besides its registers, 12.1 to 52.6 um away, so those
SRAMs were clocked late.

Both runs below start from the same placed walker, built at commit
``999f2a4`` from synthesis to scan chains at 14 threads. The first is the
walker build of that commit, stopped in detailed route. The second, a trial at 3
threads, gave each SRAM clock pin a twin of its nearest leaf buffer on the
leaf's input net, standing at the pin, and ran the clock step and global
route. Timing rests on the typical-only SRAM views with a 10% derate, so the
slacks are estimates.

Clock arrivals at SS, from the clock source, with the 47.9 to 50.0 ps of the
port's driving cell in each::

    Shared leaves, global route
    CLOCK slow registers: 6827 pins, min 241.5 max 295.1 mean 268.8 skew 53.6 ps
    CLOCK slow macros: 10 pins, min 293.2 max 372.4 mean 332.5 skew 79.2 ps
    Twin leaf buffers, global route
    CLOCK slow registers: 6827 pins, min 241.5 max 301.1 mean 268.9 skew 59.7 ps
    CLOCK slow macros: 10 pins, min 285.0 max 317.6 mean 298.6 skew 32.6 ps

================================== ================ ================
Walker                             Shared leaves    Twin leaf buffers
================================== ================ ================
Latest SRAM pin after the latest   77.3 ps          16.5 ps
register, global route
Setup WNS after the tree, before   -17.1 ps         -1.6 ps
repair
Setup WNS, hold WNS, clock step    +6.1 ps, +8.0 ps +7.9 ps, +11.0 ps
Cells after the clock step         36,474           35,408
Setup WNS, hold WNS, global route  +1.2 ps, +11.8   +0.3 ps, +11.7 ps
                                   ps
Cells after global route           37,450           35,653
Hold buffers, clock step and       6,014 and 966    4,938 and 235
global route
Overflow after global route        0                0
================================== ================ ================

Moving the SRAM clocks earlier did not cost setup. The paths into the banks'
address and write data inputs bind in this walker, but the paths out of the
banks gained more. Hold repair inserted 1,807 fewer buffers, since the bank
inputs need 50 ps of hold and now see an earlier capture clock. The registers' skew rose from 53.6
to 59.7 ps, because the twins load the nets above the leaves. The flow now
builds the walker this way (``flow/common/cts_post.tcl``), and `closure_3`_
records the full build.

Not checked here: the trial was not routed, and its clock figures are the
global route's estimate.

.. _closure_3: closure_3.rst
