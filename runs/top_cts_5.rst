Top clock step: delay high in the tree, scan links ordered by the tree
======================================================================

This record asks why the top's clock step adds about 3,800 hold buffers and
880 clock delay buffers, and judges two changes of the clock step at global
route. Every trial ran on a copy of the placed and stitched top of
`closure_2`_ (``3_place.odb``, commit ``25d7f66``), with the flow's own
scripts of that commit and the trial's change, at 4 or 6 threads, and
stopped after global route and its repair. The change was committed as
``92540c6`` and built in full (below); the full build missed block skew and
hold, and commit ``fc0e2a9`` took it back, so the flow is again that of
`closure_2`_.

Why scan links take hold buffers
--------------------------------

The clock step of `closure_2`_ was run again on that copy and stopped
before hold repair (its tree figures repeated those of `closure_2`_ to
0.1 ps), and every scan flop's clock arrival and ``SI`` slack were read with the flow's timing (placement
parasitics, both corners, the flow's constraints: hold uncertainty 10 ps,
derates 0.95 early and 1.05 late). Of 4,549 links from one flop's ``QN`` to
the next flop's ``SI``:

=========================== ======= =============== ===================
Links                       Count   Median SI slack Below the flow's
                                                    15 ps hold margin
=========================== ======= =============== ===================
Inside one clock leaf       1,446   +25.3 ps        0
Between leaves              3,103   +10.2 ps        2,208
=========================== ======= =============== ===================

The skew between the two flops of a link between leaves is small: at FF the
capture flop is later in half of them, by a median of 2.0 ps, and by more
than 10 ps in only 244. Links between leaves with a skew of -5 to +5 ps
still read about 13 ps less slack than links inside a leaf. The cause is the
derate on the two unshared clock branches: clock reconvergence pessimism
removal gives back the derate only up to the last clock cell both paths
share, so a link whose flops part at the tree's first levels carries 5% of
each branch below that point. The chains are stitched by location before the
tree, and the stitch knows nothing of the branches.

Why the tree needs 880 delay buffers
------------------------------------

The tree builder clocks the top's registers from 277 to 515 ps (10%, 50%
and 90% at 393, 420 and 462 ps, SS), and the walkers' registers lie at 464
to 520 ps. The clock step then put a delay buffer ahead of each early leaf,
or of each group of at most eight early registers, in three rounds: 8,958
register delays on 859 BUFx4 buffers, mostly on leaves whose whole branch
was early by the same amount. The tree builder's ``-balance_levels`` option
changed nothing (the same arrivals to 0.1 ps).

The changes
-----------

1. Delay whole branches (``cts_post.tcl``). Before any leaf gets a buffer,
   the register tree is walked from its head; a clock net whose registers
   all lie more than 40 ps before the latest gets one delay buffer ahead of
   its driver, and the walk stops there. Each round times the tree again
   (three rounds sufficed of ten allowed). Then the leaf and group step runs
   as before, for what is still early.
2. Order the scan links by the tree (``scan_order.tcl``), after the tree is
   built and before hold repair. Each run of directly linked flops keeps its
   two ends, so ports, lockup latches, chain lengths and polarities stay;
   runs are cut where two linked flops stand more than 20 um apart. From
   each flop the next is the one within 25 um with the least weighted cost,
   wire length plus 4 um for each ps of hold cost above 2 ps, the hold cost
   of a link from a to b being (b - a) + 0.05 ((a - c) + (b - c)), with a and
   b the fast clock arrivals at the flops and c that at the last clock cell
   they share. On the tree, links inside a leaf cost -5 to +2 ps and read
   +14.7 to +55 ps of slack, and a link's slack was its cost taken from
   21.0 ps (median; 16.8 ps at the tenth percentile).

Results at global route
-----------------------

========================================= ============ =========== =========== ============ ============
Trial                                     `closure_2`_ Order only  Branches    Both         Both, links
                                                       (``ordA``)  only        (adopted)    within 15 um
========================================= ============ =========== =========== ============ ============
Clock delay buffers (BUFx4)               880          880         78          78           78
Hold buffers at the clock step            3,806        1,387       3,382       1,118        1,142
Cells after the clock step                25,917       23,498      24,691      22,427       22,451
Scan link wire (sum of pin distances)     10,189 um    16,261 um   n/a         15,281 um    n/a
Global route overflow                     0            0           0           0            0
Global route wire length                  294,671 um   297,785 um  290,390 um  292,232 um   291,991 um
Hold buffers in repair after global route 233          1,598       239         153          519
Setup WNS after global route              +26.6 ps     -102.4 ps   -14.3 ps    +22.4 ps     +3.7 ps
Hold WNS after global route               +14.6 ps     -2.0 ps     +14.6 ps    +14.8 ps     +14.6 ps
Cells after global route                  26,155       25,105      24,934      22,589       22,977
Cell area after global route              3,673.0 um2  3,598.4 um2 3,560.3 um2 3,389.6 um2  3,418.0 um2
Hold buffers, all (buffer report)         3,843        1,863       3,440       1,099        1,259
of them on scan links (``SI``)            3,124        624         2,763       414          428
========================================= ============ =========== =========== ============ ============

The buffer counts are those of ``flow/twe_top/buffer_report.tcl`` on each
global route database; its cell count leaves out fill, taps and decaps.

Order alone repeated the failure of `top_cts_4`_ in another form: global
route did not overflow, but repair after it stopped at -102.4 ps, and a
timing of its database with global route parasitics read ``scan_out[4]`` at
-137.8 ps and ``scan_out[14]`` at -104.4 ps, on the walkers' scan outputs
behind the crossing repeaters (a placement buffer with 116.9 ps of wire),
and hold on link flops of ``g_link[1]`` and ``g_link[3]`` at up to
-132.8 ps, and added 458 hold buffers in front of the walkers. Branches
alone missed setup by 14.3 ps after global route. With both, the paths met
at +22.4 ps, global route was 2,439 um shorter than `closure_2`_'s, and the
top had 3,566 fewer cells. Links limited to 15 um gave fewer buffers at the
clock step but more after global route and 3.7 ps of setup. Both changes
went into the full build with links of up to 25 um. How much of the difference between
the order-only trial and the adopted one comes from the changes and how much
from the placement repair's sensitivity around the channel mouth was not
separated.

What keeps hold buffers
-----------------------

On the tree of both changes before hold repair, the flow's timing listed 711
endpoints under its 15 ps margin. The worst of each kind, with its cause:

- Scan links between leaves (337 endpoints, worst -31.6 ps): the derate on
  the unshared branches above, where a run has to leave a leaf.
- Stream inputs (``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tvalid``, 67
  endpoints, worst -108.8 ps): the port's hold budget is 0 ps counted from
  the block's mean clock arrival (``at_mean_arrival``), which sign-off's
  constraints put at 429.8 ps in that check (SS, early derate), while the
  first stream registers are clocked at 528.4 ps and need 22.5 ps of hold. Clocking those registers
  early would remove these buffers; it was not tried.
- SRAM write data (``wd_in`` of the stage memories, about 230 endpoints,
  worst -10.3 ps): the SRAM view's 50 ps hold time and its 10% derate.
- Scan enable into the link registers (19 endpoints, worst -41.2 ps) and the
  register port inputs (14, worst -31.6 ps): 0 ps hold budgets from the mean
  arrival, as for the stream.
- The register port handshake between ``cfg_clk`` and ``clk`` (19 endpoints,
  worst -62.2 ps): the flow keeps hold between the two clocks with 20 ps
  more uncertainty, since shift times those paths.
- Walker outputs into the link registers (30 endpoints, worst -0.2 ps).

Full build
----------

``make signoff`` was run in the clone of `closure_2`_ at ``92540c6``, with
the build of `closure_2`_ moved to a new folder: the walker and the top's
synthesis, floorplan and placement were current and kept, and the top was
built again from its scan stage (the clock settings file is an input of
that stage), at 12 threads. The timing ECO's detailed route stopped on
DRT-1231 at a scan input of the score queue (``g_entry[3].value_q[7]``);
the route that the ECO then ran again kept 581 spacing violations, mostly
M1 and M2 between the queue's gated clock root nets and the rails, and the
ECO failed (FLW-0947). With that pin listed among the pins whose nets the
ECO routes again (commit ``4f6cfc3``), ``make signoff`` in the same clone
rebuilt the ECO, which routed clean, and the steps after it:

============== ============ ==========================================
Step           Verdict      Figure
============== ============ ==========================================
top-build      passed       1,972 s (timing ECO and final stage)
walker-signoff passed       ``SIGNOFF PASS twe_walker: 29 passed``
top-signoff    **failed**   ``SIGNOFF FAIL twe_top: 28 passed; failed:
                            slack, record``
clock-tree     **failed**   block skew 110.6 ps (limit 100 ps),
                            insertion 560.4 ps (595 ps)
flat-timing    **failed**   FF func hold -5.2 ps; SS func setup +3.4 ps
slvt-share     passed
xcheck         passed
============== ============ ==========================================

The steps after flat timing (power comparison, scan shift, drop maps and
strap spacing) were stopped once the build was to be taken back, and have
no verdict here. In the first pass, before the ECO pin was listed, the top
steps after the failed build ran on a top without its final database and
are not counted.

Sign-off of the top read setup +25.5 ps (`closure_2`_: +31.2 ps) and hold
-5.2 ps at FF in both modes on one scan link,
``u_score/tag_busy[216]`` to ``g_link[0].u_link/ps_value[9]`` ``SI``, a
link made by the new order between the score queue and the link registers
(101 places apart in the stitch order), and not among the 128 endpoints that
the ECO took below its 3 ps target from sign-off's tables before its route. The record check failed
on the cell area against ``runs/signoff.csv`` (3,403.6 against 3,675.8
um2, which it allows to differ by 73.5), as a smaller top must. Virus power
was 102.38 mW (102.74 mW), the worst drop 5.36 mV on VDD (the same, at
walker 1's supply pins) and 4.32 mV on VSS (4.61 mV).

The top's registers reached their clocks from 449.7 to 555.8 ps (106.0 ps),
against walkers from 467.8 to 560.4 ps. The branch delays stop a branch
once its latest register lies within 40 ps of the latest of all, so its
early registers are left to the three rounds of leaf delays, and sign-off
read the earliest top registers 18 ps before the earliest walker register.
The latest top register is a link register on a gated branch.

The final top's buffers, by ``flow/twe_top/buffer_report.tcl``:

======================================= ============ ============
Group                                   `closure_2`_ Full build
======================================= ============ ============
Hold buffers, all                       3,863        1,269
on scan links (``SI``)                  3,125        415
stream data port into registers         216          220
logic into registers                    160          162
logic into walker pins                  19           155
walker pins into registers              121          114
Clock delay buffers (BUFx4)             880          78
Cells without fill, taps and decaps     26,180       22,764
Cell area of those                      3,675.8 um2  3,403.6 um2
======================================= ============ ============

The walker pins took 155 hold buffers in the timing ECO, where 19 stood:
the link registers that launch into them are clocked earlier once their
branches are delayed as a whole, and the ECO aims 15 ps on walker pins.

What would close it
-------------------

The buffers fall by two thirds with both changes, but the build traded them
for 10.6 ps of block skew and a hold miss on a long scan link. Three things
were read and not tried: the branch delays should bring a branch's earliest
register, not its latest, within the span (with the leaf rounds for what
overshoots); the order should refuse links between the score queue and the
link registers, or any link over the run's cut length; and the flow's clock
step should measure block skew against the walkers' registers before it
ends. The order alone, and the branch delays alone, each failed at global
route.

.. _closure_2: closure_2.rst
.. _top_cts_4: top_cts_4.rst
