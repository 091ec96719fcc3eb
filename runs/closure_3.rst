Third closure run: SRAM clock pins on leaves of their own, every clock sink judged
==================================================================================

The clock check of the block had judged insertion delay over the registers
alone, and the floorplan check could judge only a walker. The check now
judges insertion delay at every clock sink, SRAM clock pins included, and a
second level of the floorplan check holds the top to its outline, channels,
pin edges, clock corner, macros and layers. The walker's SRAM clock pins,
hung two to a leaf of registers, were its latest sinks (`walker_cts_2`_), so
each now gets a twin of its nearest leaf buffer. That change moves the
walker's tree, so both levels were built again.

``make signoff`` was run in a fresh clone of commit ``11233bb``, with
``build/`` linked to a new, empty folder under /var/cache, on a machine of 15
cores: the walker at 14 threads, the top at 12, the walker's sign-off on 3
cores beside the top's build. The first pass was stopped by hand once the
walker's sign-off had failed its record check, and the top's build ended
when the session did, in its timing ECO. In the next session the clone was
moved to commit ``f626450``, which changes only documents and one message
of the clock check, so every stage input was the same. ``make top-eco``
resumed the top from its stamps and ran the timing ECO again from the start;
the top's sign-off ran once with ``--record``, and ``make signoff`` then ran
a second pass with ``TOP_CORES=4``, which gave the walker's sign-off 11
cores. The clock check was run once more at commit ``ebc9e89``, whose change
is described under Clock. Timing rests on the typical-only SRAM views with a
10% derate, so every slack here is an estimate.

Steps
-----

=============================== ========== ========== ===================================================
Step                            Result     Time (s)   Command
=============================== ========== ========== ===================================================
First pass
power-views                     passed     0          ``make power-views``
walker-build                    passed     6,408      ``make walker-views FLOW_THREADS=14``
walker-signoff                  failed     2,478      ``signoff run signoff/twe_walker.toml -j 3``
walker, recorded                passed     2,563      ``signoff run signoff/twe_walker.toml --record -j 3``
top-build                       not ended  n/a        ``make top-eco TOP_CORES=12``, stopped in the timing ECO
Next session
top-build, resumed              passed     3,957      ``make top-eco TOP_CORES=12``, the timing ECO from its start
top, recorded                   passed     2,182      ``signoff run signoff/twe_top.toml --record -j 12``
Second pass                                           ``make signoff`` with ``TOP_CORES=4``, 1 h 48 min
power-views                     passed     0          ``make power-views``
walker-build                    passed     1          ``make walker-views FLOW_THREADS=14``
walker-signoff                  passed     736        ``signoff run signoff/twe_walker.toml -j 11``
top-build                       passed     2          ``make top-eco TOP_CORES=4``
top-signoff                     passed     2,404      ``signoff run signoff/twe_top.toml``
check-floorplan                 passed     3          ``make check-floorplan``, walker placed, chains
check-floorplan-top             passed     24         ``make check-floorplan-top``, final top
check-floorplan-top-negative    passed     27         ``make check-floorplan-top-negative``
xcheck                          passed     2          ``make xcheck``
slvt-share                      passed     9          ``make slvt-share``
clock-tree                      passed     97         ``make clock-tree``
flat-timing                     passed     810        ``make flat-timing``
power-compare                   passed     1,180      ``make power-compare``
scan-shift                      passed     1,178      ``make scan-shift``
ir-maps                         passed     23         ``make ir-maps``
strap-spacing                   passed     3          ``make strap-spacing``
=============================== ========== ========== ===================================================

The second pass ended ``16 passed, 0 failed``. Its walker and top builds
found every stage current and did nothing. The walker's build took 107
minutes against 74 in `closure_2`_, because a trial and the CI run shared
the machine with it for its first hour. The walker's first sign-off failed
only the record check, whose figures had moved with the new tree (``fail
cell_area_um2: 5257.6, recorded as 5387.5``); the top's figures moved too
(setup from +31.2 to +36.5 ps), so each level's rows of
``runs/signoff.csv`` were written by a run with ``--record``, and the second
pass compared against them and passed its record check at both levels.

Sign-off
--------

::

    First pass
    SIGNOFF FAIL twe_walker (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    Next session
    SIGNOFF PASS twe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    Second pass
    SIGNOFF PASS twe_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== =================== ===================
Walker, sign-off                `closure_2`_        This run
=============================== =================== ===================
Setup, func SS                  +3.4 ps             +20.1 ps
Hold, worst of modes, FF        +6.4 ps             +11.1 ps
Clock pin slew, TT              not recorded        51.1 ps (limit 60)
Port register skew, SS          not recorded        18.8 ps (limit 50)
Data slew, SS                   not recorded        297.4 ps (limit 320)
Drop, VDD and VSS               0.328%, 0.347%      0.440%, 0.450%
Cell area                       5,387.5 um2         5,257.6 um2
Wire length                     223,798 um          220,272 um
Power, virus                    23.45 mW            23.49 mW
=============================== =================== ===================

The worst drop of both rails now lies at the new SRAM clock buffers
(``clkbuf_sram_2`` at 2.77 mV, ``clkbuf_sram_3`` at 2.84 mV), which stand at
the banks' pin edges where the banks block the lower straps. Both rails stay
under the walker's 0.6% share.

=============================== =================== ===================
Top, sign-off                   `closure_2`_        This run
=============================== =================== ===================
func SS setup                   +31.2 ps            +36.5 ps
func TT setup                   +162.5 ps           +273.0 ps
func FF setup                   +215.4 ps           +328.0 ps
shift setup, SS                 +890.6 ps           +894.1 ps
hold SS                         +6.0 ps             +4.7 ps
hold TT                         +12.3 ps            +9.2 ps
hold FF                         +4.0 ps             +3.8 ps
Output setup, func SS           not recorded        +58.0 ps
Data slew, SS                   287.6 ps            274.7 ps (limit 320)
Clock pin slew, TT              37.0 ps             38.3 ps (limit 60)
Port register skew, SS, clk     18.9 ps             20.1 ps (limit 50)
Drop, VDD                       0.851%              0.853%
Drop, VSS                       0.732%              0.731%
Cell area                       3,675.8 um2         3,674.1 um2
Wire length                     249,807 um          249,676 um
Power, virus                    102.74 mW           102.91 mW
=============================== =================== ===================

Hold is the worst of both modes at each corner. The top's worst setup path
at SS runs from the loader's ``ld_data[53]`` to ``g_link[3]``; its worst
hold path at FF from the score queue's ``tag_busy[172]`` to the scan input
of a ``g_link[0]`` register. The top's worst VDD point lies at walker 1's
supply pins, its worst VSS point at the timing ECO's twin leaf buffer for
the document-stage SRAMs on the north edge.

The top's ECOs
--------------

The flow's final report of the routed top, before its ECOs, read setup
-27.7 ps on walker 1's ``scan_out[0]`` to the port ``scan_out[4]``, the long
crossing that the timing ECO repairs (-13.5 ps before it in `closure_2`_).
The timing ECO, run again from its start in the next session, read
sign-off's timing of the top after its supply ECO: 3 endpoints below its
20 ps setup target and 5 below its 3 ps hold target (3 of them walker pins
below 15 ps). It moved the three buffers that detour on the paths into
``scan_out[4]`` and ``scan_out[14]`` (``place4143``, ``place4142``,
``place4128``), the same as in `closure_2`_, put the two document-stage SRAM
clock pins on a twin of ``clkbuf_leaf_49_clk_regs`` and the score table's on
a twin of ``clkbuf_leaf_36_clk_regs``, added or resized 15 cells and added
5 hold buffers. Its detailed route of the whole top ended with 0
violations, and no pin needed the reroute retry (no DRT-1231 in its log).

The final top holds 3,854 hold buffers, 3,126 of them on scan links between
clock leaves, and 880 clock delay buffers, read by the top's buffer report
script (``flow/twe_top/buffer_report.tcl``) on the final database; `closure_2`_
held 3,863 and 880.

Clock
-----

The walker's routed clock, from its clock span step (the flow's extraction,
SS)::

    CLOCK slow registers: 6827 pins, min 205.8 max 251.7 mean 228.1 skew 45.9 ps
    CLOCK slow macros: 10 pins, min 240.8 max 261.9 mean 250.7 skew 21.1 ps
    CLOCK slow clock pin arrival 29.4 ps

``make clock-tree`` on the final top, with sign-off's netlists and SS
extraction of both levels, at commit ``ebc9e89``::

    clock_tree: group            pins    min_ps    max_ps   skew_ps
    clock_tree: top              4523     457.9     554.9      97.0
    clock_tree: top SRAMs           3     467.7     505.4      37.7
    clock_tree: walker0          6827     463.3     511.7      48.4
    clock_tree: walker0 SRAMs      10     497.7     520.6      22.9
    clock_tree: walker1          6827     501.3     549.6      48.4
    clock_tree: walker1 SRAMs      10     535.7     558.6      22.9
    clock_tree: walker3 SRAMs      10     535.8     558.7      22.9
    clock_tree: walker1 clock pin 310.2 ps, latest sink 248.4 ps inside the walker
    clock_tree: u_doc_stage.u_stage0/u_macro/clk 505.4 ps, +18.9 ps from the registers beside it (mean of 30)
    clock_tree: u_doc_stage.u_stage1/u_macro/clk 505.0 ps, +18.5 ps from the registers beside it (mean of 30)
    clock_tree: u_score/u_table/u_macro/clk 467.7 ps, +9.8 ps from the registers beside it (mean of 1)
    clock_tree: walker0 SRAM pins stand +9.0 to +21.3 ps from the registers beside them
    clock_tree: skew across the block                 97.0 ps (limit 100 ps) PASS
    clock_tree: latest register 554.9 ps, g_link[0].u_link/ps_value[31]$_DFF_P_/CLK
    clock_tree: latest sink u_walker3/g_feature[1].u_bank/u_macro/clk, 558.7 ps (555.9 ps after the earliest load of clk)
    clock_tree: insertion delay, every sink          558.7 ps (limit 595 ps) PASS
    CLOCK TREE PASS

Walker 2 matches walker 0, and walker 3 walker 1, within 0.1 ps. The latest
sink is an SRAM clock pin of an east walker, 3.8 ps after the block's latest
register and 36.3 ps inside the limit. The trunk reaches the east walkers'
clock pins at 310.2 and 310.3 ps (budget 345 ps), and the walker's tree its
latest sink, an SRAM clock pin, 248.4 ps after its pin (budget 250 ps).
Skew over the registers is 48.4 ps in each walker and 97.0 ps across the
block. The driving cell of the constraints adds 2.8 ps at the pin, and the
figures keep it. On the routed top before its ECOs, with the flow's
extraction, the same script had read 558.1 ps at the same pin and 91.3 ps
of block skew; the timing ECO's twin leaf buffers for the top's SRAMs moved
the skew, as in `closure_2`_.

The clock check in ``make signoff`` (commit ``f626450``) gave the same
figures, except the offsets of the two document-stage SRAMs, which it gave
as +0.4 and -0.4 ps: both pins hang on the one twin leaf buffer, so each
pin's only other load was the other SRAM, and the script took that pin for
the registers beside it. Commit ``ebc9e89`` leaves SRAM pins out of those
registers; the judged figures did not change. The score table's twin stands
beside a leaf buffer that drives one scan lockup latch and further clock
buffers, so its offset is against that one latch.

Floorplan
---------

``make check-floorplan`` passed on the walker's placed database, with its
four chains of 1,706 and 1,707 flops, 6,827 scan flops in all.
``make check-floorplan-top`` passed all 47 items on the final top: outline
424.224 x 265.140 um, 1.600:1; channels 11.988 um (vertical) and 11.832 um
(horizontal); ``clk`` at (0.00, 1.02) um; pin edges; the SRAMs' and walkers'
orientation, fixing and keep-outs; no signal pin above M7; 26,514 routed
signal nets with no wire above M7. Its negative refused a spoiled copy of
the final top with 7 failures, among them an SRAM turned R90, ``clk`` moved
north and the south row's channel widened to 14.988 um.

The project's other scripts
---------------------------

======================================= ============================ ===========
Script, second pass                     Figure                       Limit
======================================= ============================ ===========
SLVT share                              3.23% walker, 2.62% top,     25%
                                        3.14% block
Flat timing, SS func setup, hold        +20.1 ps, +7.2 ps            0 ps
Flat timing, SS shift setup, hold       +894.1 ps, +28.1 ps          0 ps
Flat timing, FF func setup, hold        +241.7 ps, +3.7 ps           0 ps
Flat timing, FF shift setup, hold       +941.9 ps, +10.4 ps          0 ps
Unknown control outputs after reset     0 in 647 cycles              0
Scan shift, 20 chains                   0 mismatches                 0
Virus against workload cell power       11.242 to 10.808 mW walker,  virus higher
                                        5.340 to 5.191 mW top
Supply strap spacing, M8 and M9         closest 1.020 um             1 um
Block drop at 1.25 times virus power    1.615% VDD, 1.477% VSS       3%
Virus drop hot spots                    none                         none
======================================= ============================ ===========

The block's drop at 1.25 times virus power sums the worst points of both
levels (walker 2.77 and 2.84 mV, top 5.37 and 4.61 mV) and scales them by
1.25; it rose from 1.474% and 1.349% in `closure_2`_ with the walker's new
worst points at its SRAM clock buffers. The drop maps of this run are
``ir_twe_walker_VDD_closure_3.png`` to ``ir_twe_top_VSS_closure_3.png``,
and ``twe_top_routed.png`` is the final top of this run.

What this run does not cover
----------------------------

- The hand-off views (``make views views-check``) were not written from
  this build, and no release run (``signoff run --release``) was made on it.
- The walker's routed picture is still that of `walker_route_3`_; its
  layout differs from this run's by the ten SRAM clock twins.
- The clock figures rest on sign-off's single RC extraction at SS and the
  typical-only SRAM views, so they are estimates.

.. _walker_route_3: walker_route_3.rst
.. _walker_cts_2: walker_cts_2.rst
.. _closure_2: closure_2.rst
