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
cores beside the top's build. Timing rests on the typical-only SRAM views with
a 10% derate, so every slack here is an estimate.

Steps
-----

=================== ========== ========== ===================================================
Step                Result     Time (s)   Command
=================== ========== ========== ===================================================
power-views         passed     0          ``make power-views``
walker-build        passed     6,408      ``make walker-views FLOW_THREADS=14``
walker-signoff      failed     2,478      ``signoff run signoff/twe_walker.toml -j 3``
walker, recorded    passed     2,563      ``signoff run signoff/twe_walker.toml --record -j 3``
check-floorplan     passed     under 60   ``make check-floorplan``, walker placed, chains
top-build           not ended  n/a        ``make top-eco TOP_CORES=12``
=================== ========== ========== ===================================================

The walker's build took 107 minutes against 74 in `closure_2`_, because a
trial and the CI run shared the machine with it for the first hour. Its
sign-off failed only the record check, whose figures had moved with the new
tree (``fail cell_area_um2: 5257.6, recorded as 5387.5``). The run with
``--record`` wrote the walker's rows of ``runs/signoff.csv`` and passed.
``scripts/signoff.sh`` was then stopped, so that the top's sign-off could run
with ``--record`` too once its build ended; the top's build went on.

Sign-off
--------

::

    SIGNOFF FAIL twe_walker (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== =================== ===================
Walker, sign-off                `closure_2`_        This run
=============================== =================== ===================
Setup, func SS                  +3.4 ps             +20.1 ps
Hold, worst of modes, FF        +6.4 ps             +11.1 ps
Clock pin slew, TT              not recorded        51.1 ps (limit 60)
Port register skew, SS          not recorded        18.8 ps (limit 50)
Drop, VDD and VSS               0.328%, 0.347%      0.440%, 0.450%
Cell area                       5,387.5 um2         5,257.6 um2
Wire length                     223,798 um          220,272 um
Power, virus                    23.45 mW            23.49 mW
=============================== =================== ===================

The worst drop of both rails now lies at the new SRAM clock buffers
(``clkbuf_sram_2`` at 2.77 mV, ``clkbuf_sram_3`` at 2.84 mV), which stand at
the banks' pin edges where the banks block the lower straps. Both rails stay
under the walker's 0.6% share.

The top was not signed off. Its build ran from 13:16 and had finished its
route and final stage (``base/6_final``) at 15:34; the supply ECO and the
timing ECO were still running when this record was written, and the run
ends with the session. The flow's final report of that routed top read
setup -27.7 ps on walker 1's ``scan_out[0]`` to the port ``scan_out[4]``, the
long crossing that the timing ECO repairs (-13.5 ps before it in
`closure_2`_, +164.6 ps after it).

The timing ECO read sign-off's timing of the top after its supply ECO: 3
endpoints below its 20 ps setup target and 5 below its 3 ps hold target
(3 of them walker pins below 15 ps). It moved the three buffers that detour
on the paths into ``scan_out[4]`` and ``scan_out[14]``, the same as in
`closure_2`_, gave the top's three SRAM clock pins two twin leaf buffers,
added or resized 15 cells and 5 hold buffers, and was in its detailed route
when this record was written.

Clock
-----

The walker's routed clock, from its clock span step (the flow's extraction,
SS)::

    CLOCK slow registers: 6827 pins, min 205.8 max 251.7 mean 228.1 skew 45.9 ps
    CLOCK slow macros: 10 pins, min 240.8 max 261.9 mean 250.7 skew 21.1 ps
    CLOCK slow clock pin arrival 29.4 ps

From the walker's clock pin, its registers arrive 176.3 to 222.3 ps after
it and its SRAM clock pins 211.4 to 232.5 ps, at most 10.2 ps after its
latest register. The clock step of the top balanced its registers to that
register span, as before.

``make clock-tree``'s script was run on the routed top before its supply and
timing ECOs, with the flow's extraction of both levels (``6_final.v`` and
``6_final.spef``), not sign-off's, so its figures are estimates::

    clock_tree: group            pins    min_ps    max_ps   skew_ps
    clock_tree: top              4523     462.7     554.1      91.3
    clock_tree: top SRAMs           3     464.8     512.2      47.5
    clock_tree: walker1          6827     500.7     549.1      48.4
    clock_tree: walker1 SRAMs      10     535.2     558.1      22.9
    clock_tree: walker3 SRAMs      10     535.2     558.1      22.9
    clock_tree: top SRAM pins stand +2.0 to +11.7 ps from the registers beside them
    clock_tree: walker0 SRAM pins stand +9.0 to +21.3 ps from the registers beside them
    clock_tree: skew across the block                 91.3 ps (limit 100 ps) PASS
    clock_tree: latest register 554.1 ps, g_link[0].u_link/ps_value[31]$_DFF_P_/CLK
    clock_tree: latest sink u_walker3/g_feature[1].u_bank/u_macro/clk, 558.1 ps (555.3 ps after the earliest load of clk)
    clock_tree: insertion delay, every sink          558.1 ps (limit 595 ps) PASS

Walker 2 matches walker 0, and walker 3 walker 1, within 0.1 ps. The latest sink is an
SRAM clock pin of an east walker, 4.0 ps after the block's latest register
and 36.9 ps inside the limit. Skew is 48.4 ps in each walker and 91.3 ps
across the block. The driving cell of the constraints adds 2.8 ps at the
pin, and the figures keep it. In `closure_2`_ the timing ECO's twin leaf
buffers for the top's SRAMs moved block skew by 6.2 ps, so the final top's
figures will differ.

Floorplan
---------

``make check-floorplan`` passed on the walker's placed database, with its
four chains of 1,706 and 1,707 flops, 6,827 scan flops in all.
``check-floorplan-top`` passed every item on the top's floorplan database
(outline 424.224 x 265.140 um, 1.600:1, channels 11.988 and 11.832 um, pins,
clock corner, macros, keep-outs) except the routed wires, of which a
floorplan has none; its negative refused a spoiled copy of that floorplan
(an SRAM turned R90, clk moved north, a walker moved 3 um east).

On the routed top before its ECOs, ``check-floorplan-top`` passed every
item, among them 26,504 routed signal nets with no wire above M7. It has not
run on the final top, after the ECOs.

What this run does not cover
----------------------------

- The top's supply and timing ECOs, its final database, its sign-off with
  ``--record`` and the project's scripts on it (clock tree, floorplan, flat
  timing, SLVT share, scan shift, virus power, drop maps, strap spacing) did
  not run to the end. The top's rows of ``runs/signoff.csv`` are still those
  of `closure_2`_.
- The clock figures above come from the flow's extraction of the top before
  its ECOs, not from sign-off's.
- The walker's sign-off that passed is the run that wrote its rows of
  ``runs/signoff.csv``, in which the record check does not apply; the run
  before it passed every other check on the same layout.
- The walker's drop maps (``make ir-maps``) and hot spot check were not run.

.. _walker_cts_2: walker_cts_2.rst
.. _closure_2: closure_2.rst
