Second closure run, with the supply ECO ahead of the timing ECO
===============================================================

``make signoff`` was run in a fresh clone of commit ``e8c17b8``, with
``build/`` linked to a new, empty folder under /var/cache, on a machine of 15
cores: the walker at 14 threads, the top at 12, the walker's sign-off on 3
cores beside the top's build. This was the first fresh-clone run with the
top's supply ECO (``make top-ir``) as a stage, ahead of the timing ECO. One
step failed, and the timing ECO was changed (commit ``f651394``). ``make
signoff`` was then run again in the same clone at that commit; it rebuilt
the stages whose inputs had changed, the timing ECO and what follows it, and
took the walker, the top's route and its supply ECO from the first pass,
whose inputs were the same. Timing rests on the typical-only SRAM views with
a 10% derate, so every slack here is an estimate.

Steps
-----

============== ============ ========== ============ ========== ============================================
Step           First pass   Time (s)   Second pass  Time (s)   Command
============== ============ ========== ============ ========== ============================================
power-views    passed       1          passed       1          ``make power-views``
walker-build   passed       4,431      passed       0          ``make walker-views FLOW_THREADS=14``
walker-signoff passed       1,339      passed       1,565      ``signoff run signoff/twe_walker.toml -j 3``
top-build      passed       7,091      passed       2,444      ``make top-eco TOP_CORES=12``
top-signoff    passed       1,221      passed       1,262      ``signoff run signoff/twe_top.toml``
xcheck         passed       1          passed       1          ``make xcheck``
slvt-share     passed       5          passed       6          ``make slvt-share``
clock-tree     passed       65         passed       72         ``make clock-tree``
flat-timing    **failed**   368        passed       565        ``make flat-timing``
power-compare  passed       562        passed       834        ``make power-compare``
scan-shift     passed       723        passed       911        ``make scan-shift``
ir-maps        passed       10         passed       14         ``make ir-maps``
strap-spacing  passed       2          passed       2          ``make strap-spacing``
============== ============ ========== ============ ========== ============================================

The first pass took 4 h 1 min (``12 passed, 1 failed``), the second
1 h 42 min (``13 passed, 0 failed``). In the second, the walker's build found every stage current
and did nothing; its sign-off ran again in full. The top's build ran the
sign-off timing of the supply ECO's top and the timing ECO, with its
detailed route of the whole top (25 min), and the final stage.

Sign-off
--------

::

    First pass
    SIGNOFF PASS twe_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    Second pass
    SIGNOFF PASS twe_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The walker's figures are those of `closure_1`_: setup +3.4 ps, hold +6.4 ps,
23.45 mW in the virus run. The top's worst slack in each mode and corner:

=============== =================== =================== ===================
Top, sign-off   `closure_1`_        First pass          Second pass
                (no supply ECO)
=============== =================== =================== ===================
func SS setup   +18.7 ps            +0.3 ps             +31.2 ps
func TT setup   +118.1 ps           +102.5 ps           +162.5 ps
func FF setup   +175.7 ps           +161.0 ps           +215.4 ps
shift setup     +890.6, +924.1,     the same            the same
SS, TT, FF      +939.6 ps
hold SS         +5.7 ps             +9.0 ps             +6.0 ps
hold TT         +12.3 ps            +12.0 ps            +12.3 ps
hold FF         +3.8 ps             +3.9 ps             +4.0 ps
Cell area       3,674.0 um2         3,674.4 um2         3,675.8 um2
Wire length     250,044 um          250,046 um          249,807 um
Power, virus    102.74 mW           102.74 mW           102.74 mW
=============== =================== =================== ===================

Hold is the worst of both modes at each corner. The supply ECO thus costs
the top no slack in any mode or corner once the timing ECO follows it.

The first pass: ``scan_out[4]`` at +0.3 ps
------------------------------------------

In the first pass the top passed sign-off with +0.3 ps at SS in func, on the
path from walker 1's ``scan_out[0]`` to ``scan_out[4]``. Sign-off of the
supply ECO's top, before the timing ECO, read that path at -13.5 ps (the
top's route before any ECO had it at -17.4 ps in `closure_1`_). The timing
ECO sized up two of its crossing repeaters (``crossing_161`` from BUFx6f and
``crossing_160`` from BUFx10, both to BUFx12f), and its repair ended with the
endpoint at -14.5 ps in its own timing with a margin of 25 ps. In
`closure_1`_ the same repair ended at -15.5 ps and gave +18.7 ps. The
difference lies in the route: the stage after the crossing chain
(``place4143``, with the wire before it) took 112.6 ps here and 96.2 ps
there.

The path's cells, from the database:

============== ==================== =================================
Cell           Place (um)           Note
============== ==================== =================================
crossing_163   (239.9, 147.2)       walker 1's pin at x = 247.2
crossing_162   (190.5, 132.8)
crossing_161   (127.8, 129.9)
crossing_160   (64.6, 131.5)
place4143      (207.7, 135.5)       143 um back east of crossing_160
place4142      (111.3, 135.8)
wire921        (0.8, 127.4)
scan_out[4]    (0.0, 32.2), M4      west edge
============== ==================== =================================

Placement repair had put ``place4143`` and ``place4142`` where the net ran
before the crossing chain was inserted, 97 and 23 um outside the box of
their driver and load, so that the wire ran 143 um east along the channel
and back. Any new route of it moves the path by many picoseconds. The timing
ECO now moves such a buffer on the worst path into each endpoint below its
setup target to the middle of its driver and load (design review, case 35).
In the second pass it moved ``place4143`` to (86.2, 133.7) um and
``place4142`` to (43.3, 130.5) um, and ``scan_out[4]`` rose to +164.6 ps.
The worst path is now a clock gate enable in the score queue, fed from
``g_link[1]``'s ``ps_valid``, at +31.2 ps.

The first pass: flat hold at -0.5 ps
------------------------------------

Flat timing of the hierarchy, the walkers' netlists and extraction read
into the top's, missed hold at FF in func on two paths from ``g_link[1]``
into walker 1:

======================================= =========== =========== ==========
Path at FF in func                      Flat        Sign-off    Difference
======================================= =========== =========== ==========
``ld_data[20]`` into walker 1           -0.5 ps     +9.4 ps     9.9 ps
``ld_data[18]`` into walker 1           -0.2 ps     +9.6 ps     9.8 ps
``ld_addr[6]`` into walker 1            +0.1 ps     +8.8 ps     8.7 ps
``ld_data[33]`` into walker 1           +1.5 ps     +11.6 ps    10.1 ps
``ld_data[58]`` into walker 3           +0.8 ps     n/a         n/a
======================================= =========== =========== ==========

The sign-off figure is the top's, on the walker's timing model, at the
walker pin. In `closure_1`_ the worst of them was +0.2 ps. For
``ld_data[20]`` the model holds 81.9 ps after the walker's clock pin (220.9
ps), while in the flat netlist the register's clock comes 156.3 ps after that
pin, behind 66.5 ps of hold buffers inside the walker and 2.0 ps of hold:
91.8 ps. The model is written from the flow's one extraction, so a probe
wrote it again, in one OpenSTA session on the walker's final database, from
sign-off's FF extraction: the constraint stayed at 78.3 ps rising and 81.9 ps
falling, while that session's own timing of the path from ``ld_data[20]``
needs 92.7 ps (register clock 155.2 ps after the pin, 64.5 ps of buffers,
2.0 ps of hold). The timing model writer thus sets the hold constraint about
11 ps below the walker's own timing of the path; why it does was not traced
(design review, case 36). The probe's script is not committed. The hold ECO now aims 12 ps higher on walker pins, at
15 ps. In the second pass that gave 19 walker pins one buffer each, and flat
hold at FF in func became +2.5 ps, on ``ld_data[58]`` into walker 1, which
sign-off had above 15 ps before the ECO.

The project's scripts
---------------------

======================================= ============================ ===========
Script, second pass                     Figure                       Limit
======================================= ============================ ===========
Clock skew in each walker               49.0 to 49.1 ps              80 ps
Clock skew across the block             97.1 ps                      100 ps
Insertion delay                         556.0 ps                     595 ps
SLVT share                              3.08% walker, 2.61% top,     25%
                                        3.01% block
Flat timing, SS func setup, hold        +3.4 ps, +10.3 ps            0 ps
Flat timing, SS shift setup, hold       +890.6 ps, +28.7 ps          0 ps
Flat timing, FF func setup, hold        +232.2 ps, +2.5 ps           0 ps
Flat timing, FF shift setup, hold       +939.6 ps, +6.4 ps           0 ps
Unknown control outputs after reset     0 in 647 cycles              0
Scan shift, 20 chains                   0 mismatches                 0
Virus against workload cell power       11.20 to 10.77 mW walker,    virus higher
                                        5.34 to 5.19 mW top
Supply strap spacing, M8 and M9         closest 1.020 um             1 um
======================================= ============================ ===========

Block skew in the first pass was 97.3 ps, and insertion delay 556.0 ps.

The final top holds 3,863 hold buffers, 3,125 of them on scan links between
clock leaves, and 880 clock delay buffers, read by the buffer report script
of the top's flow on the final database: 19 hold buffers more than
`closure_1`_, those of the walker pins.

Virus drop
----------

Sign-off's ir check, virus run at SS, both passes alike:

======================== ============== ============== ====================
Worst drop               `closure_1`_   This run       Limit
======================== ============== ============== ====================
Top, VDD                 9.38 mV        5.36 mV        11.34 mV (1.8%)
                         (1.489%)       (0.851%)
Top, VSS                 6.35 mV        4.61 mV        11.34 mV
                         (1.007%)       (0.732%)
Walker, VDD and VSS      2.07, 2.19 mV  the same       3.78 mV (0.6%)
Block at 1.25 times      2.271% VDD,    1.474% VDD,    3%
virus power, summed      1.693% VSS     1.349% VSS
======================== ============== ============== ====================

The top's worst VDD point lies at walker 1's supply pins, the worst VSS point
at an SRAM clock buffer of the timing ECO on the north edge. At the six hot
spot windows of `closure_1`_'s top, ``make ir-maps`` with ``IR_BEFORE`` and
``IR_AFTER`` reads:

=========== ================= =========== ===========
Rail, No.   Window centre     closure_1   This run
=========== ================= =========== ===========
VDD 1       (332.5, 202.5)    9.38 mV     5.36 mV
VDD 2       (332.5, 62.5)     9.06 mV     3.79 mV
VDD 3       (142.5, 202.5)    8.58 mV     5.04 mV
VDD 4       (142.5, 62.5)     8.23 mV     3.46 mV
VSS 1       (142.5, 202.5)    6.35 mV     3.76 mV
VSS 2       (332.5, 202.5)    5.93 mV     3.51 mV
=========== ================= =========== ===========

Each is the window's mean drop. The walker's final database differs by hash
from that of `closure_1`_ (``a9bff37c`` against ``d25e6981``) with every
sign-off figure equal; what differs in it was not read. ``make
ir-hotspots`` finds no hot spot at either level (5.67 mV at the top, 1.89 mV
in the walker); `closure_1`_'s top had six and `top_ir_1`_'s two. The maps
``ir_twe_top_VDD_after.png`` and the others in ``runs/`` are this run's,
beside those of `closure_1`_ (``_before``), on one scale per level; both
mark `closure_1`_'s hot spot windows.

What this run does not cover
----------------------------

- The top's hold and delay buffers are not reduced (class 5 of the closure
  list); `top_cts_4`_ records one trial.
- The second pass is not a run from an empty folder: it took the walker and
  the top up to its supply ECO from the first pass, whose stage inputs it
  shares. Those stages were not built again at ``f651394``.
- ``make top-buffer-report`` still reads the supply ECO's database, which
  came last before the order changed, and ``make top-picture-routed`` the
  route before both ECOs; the buffer counts above were read with the same
  script on the final database by hand, and ``runs/twe_top_routed.png``
  shows the route before the ECOs.
- The timing ECO's search for SRAM clock pins that share a leaf with
  registers still counts SRAMs as registers (design review, case 34); the
  flow runs the ECO once on each database.

.. _closure_1: closure_1.rst
.. _top_cts_4: top_cts_4.rst
.. _top_ir_1: top_ir_1.rst
