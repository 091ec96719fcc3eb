Top rebuild on the frozen walker
================================

The top was rebuilt from synthesis with ``make top-final`` (12 threads) on the
views of the walker of `walker_route_3`_, with the changes below. The sign-off
command was then run with every check (``signoff run signoff/twe_top.toml
--record``). Timing rests on the typical-only SRAM views with a 10% derate, so
every slack below is an estimate.

Changes
-------

Each change answers a miss of `top_route_1`_:

* Shift hold: a chain of 13 delay buffers at the ``cfg_clk`` pin brings the
  mean clock arrival of the ``cfg_clk`` registers to that of the ``clk``
  registers (1.1 ps apart in the clock step's estimate, against 418 ps
  before). The flow now times hold between the two clocks, as shift mode
  does, so that its repair sees those paths.
* Clock pin slew: registers more than 40 ps before the latest register of
  the top are delayed ahead of their leaf where the whole leaf is early, and
  otherwise by one buffer for at most eight of them, in up to three rounds.
  The delay buffers of the first build drove up to 30 registers each.
* Data slew: the legalization limit at global route and in the clock step
  is 100 um. The value of the first build was read in microns as 4,000 by
  500 um and let repair buffers move far from their nets.
* Clock span: the walker's register span is measured on its routed
  database (177.9 to 224.4 ps after its clock pin) instead of being read
  from its Liberty view, whose latest path is an SRAM clock pin (311 ps).
* The walker's level: the walker is the one built from the frozen RTL,
  and its whole run passes.

Two constraint faults turned up on the way. The bound of 1000 ps between
the clocks overrode the multicycle of the test pins in the flow, so the
flow tried to repair setup paths from ``scan_en`` into ``cfg_clk``
registers that sign-off holds constant or times at the shift period.
Those paths now get a bound of one shift period in the flow. Once hold was
timed between the clocks, the multicycle pair of the test pins set hold
36 ns late on the same paths (hold WNS -35,979 ps at placement), so the
pair now ends at ``clk`` registers. The build was restarted from synthesis
after that fix.

Flow
----

The clock step reported::

    [INFO FLW-0996] clock tree: top registers at 0/10/50/90/100% 282.6 373.4 378.5 407.6 452.5 ps before delays
    [INFO FLW-0992] clock tree: 6266 early registers on 711 delay buffers, top registers 408.7 to 454.2 ps
    [INFO FLW-0986] clock tree: top registers 473.6 to 524.7 ps, walker registers 463.8 to 519.2 ps after 2 delay buffers
    [INFO FLW-0994] clock tree: cfg_clk registers -1.1 ps from those of clk after 13 delay buffers

The tree builder spreads the top's registers over 170 ps, and nine in ten
lie more than 40 ps before the latest, so most leaves get a delay buffer.
The 711 buffers are about 4% of the top's cell area. After its repair, the
clock step read setup +18.7 ps and hold +14.8 ps with 4,180 hold buffers.
Global route had no overflow. Its repair buffered 132 nets for slew within
the new limit and added 216 hold buffers, and it ended at setup +8.0 ps and
hold +15.0 ps.
Detailed route took 50 min at 12 threads (17.7 GB peak) and ended with no
violations, against 1 h 55 min at 4 threads in the first build. The flow's
final report read setup +20.5 ps.

Sign-off
--------

The first run on this build ended ``SIGNOFF FAIL twe_top (not signed off):
23 passed; failed: gatesim, crossings, slack, levels; open: clocks,
electrical``. Gatesim and levels failed only because their pending rows
had nothing left to cover, and the slack check also had one such row. The
crossings check found the end of scan chain 19 at ``cfg_rdata[23]``, where
the configuration named ``cfg_rdata[25]`` of the first build, so the entry
now names the register. The pending list was then brought up to date and
the command run again (`Second run`_).

============================ ================== ================== ==================
Figure                       Limit              `top_route_1`_     This build
============================ ================== ================== ==================
Setup slack, func, SS        0 ns               +25.3 ps           +20.5 ps
Hold slack, func, FF         0 ns               +0.9 ps            +0.9 ps
Hold slack, shift, SS        0 ns               -350.8 ps          -3.0 ps (one path)
Clock pin slew at TT         60 ps              120.5 ps           68.1 ps (7 pins)
Data slew, pins over, SS     320 ps             82, worst 612 ps   90, worst 565 ps
Mean clock arrival, clk, SS  (none)             489.3 ps           469.1 ps
Port register skew, clk, SS  50 ps              34.4 ps            32.5 ps
Static drop, VDD             1.8%               1.485%             1.489%
Static drop, VSS             1.8%               1.068%             1.007%
Power, virus run at SS       (none)             101.96 mW          102.39 mW
Cell area, placed cells      (none)             3,547.9 um2        3,622.3 um2, 25,671
Cells of all levels          (none)             (not recorded)     127,890
Router markers, DRC          none               none               none
============================ ================== ================== ==================

Second run
----------

After the pending list was brought up to date, the second run ended::

    SIGNOFF OPEN twe_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check that is not open passed, among them bench, coverage (100% of
lines, 99.5% of branches), mutants (93.3%, 100% in control), gatesim, equiv,
rtl, crossings, levels, ir, drc and lvs. DRC ran on 233 of the die's 1,161
windows, as the command draws them, and took 41 minutes of the run. This run
is the one in ``runs/signoff.csv``.

Misses
------

* Hold in shift mode, one endpoint at SS by 3.0 ps: ``core_ack`` (``clk``)
  to the first stage of the acknowledge synchronizer (``cfg_clk``)::

      fail hold/shift/SS: -0.003006 ns (at least 0), u_regs/core_ack$_SDFFE_PN0P_/QN to u_regs/u_ack_sync.sync_stage1$_DFF_P_/D; 1 of 9921 endpoints miss

  The launching register is clocked at 424 ps and the synchronizer at 518 ps
  there, and the path is one inverter. The flow's hold margin of 15 ps at its
  own estimate did not cover it. A hold buffer by an ECO on the routed
  database is the fix.
* Clock pin slew, 7 of 4,581 pins over 60 ps at TT, worst
  ``scan_lockup_3_0/CLK`` at 68.1 ps. Its net is driven by ``clk_trunk_514``,
  a BUFx4 delay buffer for early registers, on which the clock step also hung
  the clock pin of the SRAM ``u_score/u_table`` 54 um away. The SRAM pins
  must go onto the tree's own BUFx12 leaves only.
* Data slew, 90 pins over 320 ps at SS, worst ``wire9085/A`` at 564.8 ps and
  ``wire8912/A`` at 558.0 ps. The 100 um legalization limit did not remove
  them, so the first build's reading of the cause was wrong. These are the
  global route's repair buffers on nets between the band and the vertical
  channel along the north edge, where no cell can stand over walker 0, so
  183 um of wire (``wire9086`` at x = 237 um drives ``wire9085`` at x = 55 um)
  is left to one buffer, at most a BUFx12f. Those nets need the largest
  buffers at both ends of the crossing, or a route through the channel.

Project scripts
---------------

The project's scripts ran on this build's files, with sign-off's netlists
and parasitics at both levels:

================= ==================================================== ========
Script            Result                                               Verdict
================= ==================================================== ========
clock-tree        skew 49.1 ps in each walker, 75.1 ps across the      PASS
                  block (limit 100 ps), insertion 536.8 ps (595 ps);
                  the top's registers 461.7 to 536.8 ps
slvt-share        3.08% walker, 2.38% top, 2.98% block (limit 25%)     PASS
power-compare     virus above workload in cell power: walker 11.200    PASS
                  against 10.769 mW, top 4.988 against 4.842 mW
flat-timing       functional setup at SS -9.7 ps on ``scan_in[13]``    FAIL
                  into walker 3; shift hold at SS -3.0 ps as in
                  sign-off; the FF sessions and functional hold pass
scan-shift        a pattern through the walker's 4 chains and the      PASS
                  top's 20 chains, 0 mismatches
================= ==================================================== ========

The first build's figures were 148.7 ps of block skew and 610.3 ps of
insertion, and -131.3 ps of flat setup. The flat setup miss sits behind
``place4306``, a BUFx3 that drives 73 fF over the long net to walker 3 (402
ps of wire), the same kind of crossing as the data slew miss.

.. _top_route_1: top_route_1.rst
.. _walker_route_3: walker_route_3.rst
