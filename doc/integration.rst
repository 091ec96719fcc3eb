Walrus-TWE integration guide
============================

``twe_top`` is a hard block of 424.224 by 265.14 um that you place 16 times on
the chip. It runs at 1.0 GHz at SS, 0.63 V, 100 C. Its clock enters at the
southwest corner, where the spine of the chip arrives. The document stream and
the score port sit on the north edge, and the register port, the resets and
the test pins on the west edge. The supply enters from bumps at 50 um pitch
onto an M8 and M9 mesh that covers the whole block. Inside, four ``twe_walker``
partitions stand in a 2 by 2 array and the logic of the top fills a band along
the west edge.

The walker and the top pass their sign-off runs, and what is still open
stands in `Open items`_. Every slack,
power and drop figure below rests on the typical-only SRAM views of the kit
and is therefore an estimate.


Outline
-------

The outline is derived from the walker outline in Walrus-TWE specification,
section "Floorplan", and was measured in `top_floorplan`_ and the runs after
it. The block origin is the southwest corner of the die, and every position
in this guide is in um from it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Quantity
     - ``twe_top``
     - ``twe_walker``
   * - Die
     - 424.224 x 265.14 um, 1.600:1
     - 176.526 x 126.09 um, 1.400:1
   * - Core inset from the die edge
     - 0.54 um (two rows)
     - 1.08 um (four rows)
   * - Die area
     - 112,479 um²
     - 22,258.2 um²
   * - Signal layers
     - M1 to M7
     - M1 to M6
   * - Supply pins
     - M9 straps
     - M7 straps
   * - Obstructed in the abstract
     - M1 to M9 over the whole outline
     - M1 to M7 over the whole outline

The die areas are the sign-off figures of `top_route_2`_ and
`walker_route_3`_. The walker outline comes from `walker_outline`_. Because the
top's abstract obstructs every metal layer, chip signals must be routed around
the block, and the supply can reach it only through its M9 pins.

The block holds these instances. The channels between the walkers are
11.988 um (vertical) and 11.832 um (horizontal), and the band on the west edge
is 58.104 um wide (`top_floorplan`_).

.. list-table::
   :header-rows: 1
   :widths: 34 24 10 24

   * - Instance
     - Master
     - Orient
     - Lower left (um)
   * - ``u_walker0``
     - ``twe_walker``
     - R0
     - 58.644, 138.480
   * - ``u_walker1``
     - ``twe_walker``
     - R0
     - 247.158, 138.480
   * - ``u_walker2``
     - ``twe_walker``
     - MX
     - 58.644, 0.558
   * - ``u_walker3``
     - ``twe_walker``
     - MX
     - 247.158, 0.558
   * - ``u_doc_stage.u_stage0/u_macro``
     - ``fakeram_256x128``
     - MY
     - 0.540, 180.576
   * - ``u_doc_stage.u_stage1/u_macro``
     - ``fakeram_256x128``
     - R0
     - 35.444, 180.576
   * - ``u_score/u_table/u_macro``
     - ``fakeram7_256x32``
     - MY
     - 0.540, 134.256

The south walkers are mirrored, so all four walker clock pins lie at the
horizontal channel and every walker pin edge faces west.


Pins
----

The floorplan places every signal pin of the top the same way in each build.
The positions below are pin centres as the abstract of `top_route_2`_ gives
them, after the placer moved each pin onto its routing track (by at most
0.04 um from the even spread). Pins on the north edge are 0.2 um deep on M5,
and pins on the west edge 0.2 um deep on M4. The port list and the function of
each port are given in Walrus-TWE interface, section "Top-level ports".

.. list-table:: North edge, M5, 0.524 um pitch, x of the first and last pin at y = 265.04 um
   :header-rows: 1
   :widths: 30 10 30

   * - Pins, from the west
     - Count
     - x (um)
   * - ``s_axis_tdata[0]`` to ``[63]``
     - 64
     - 1.308 to 34.284
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - 3
     - 34.812 to 35.868
   * - ``score_valid``, ``score_ready``
     - 2
     - 36.396 to 36.924
   * - ``score_tag[0]`` to ``[7]``
     - 8
     - 37.452 to 41.100
   * - ``score_value[0]`` to ``[31]``
     - 32
     - 41.628 to 57.900

.. list-table:: West edge, M4, 1.080 um pitch, y of the first and last pin at x = 0.1 um
   :header-rows: 1
   :widths: 30 10 30

   * - Pins, from the south
     - Count
     - y (um)
   * - ``clk``
     - 1
     - 1.020
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - 3.084 to 5.244
   * - ``scan_in[0]`` to ``[19]``
     - 20
     - 6.300 to 26.844
   * - ``scan_out[0]`` to ``[19]``
     - 20
     - 27.900 to 48.396
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``
     - 4
     - 49.500 to 52.716
   * - ``cfg_addr[0]`` to ``[7]``
     - 8
     - 53.820 to 61.356
   * - ``cfg_wdata[0]`` to ``[31]``
     - 32
     - 62.460 to 95.916
   * - ``cfg_ack``
     - 1
     - 96.972
   * - ``cfg_rdata[0]`` to ``[31]``
     - 32
     - 98.076 to 131.532

The clock pin stands apart from the other west pins, 1.02 um above the
southwest corner. The west pins end below the keep-out of the score table.

For reference, the walker has its 141 signal pins on M4 on its own west edge,
0.864 um apart, in the interface order below. The positions are those of the
walker's abstract of `walker_route_3`_, in the walker's own coordinates before
it is mirrored.

.. list-table:: Walker west edge, M4, 0.864 um pitch
   :header-rows: 1
   :widths: 40 10 24

   * - Pins, from the south
     - Count
     - y (um)
   * - ``clk``
     - 1
     - 1.980
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - 3
     - 2.844 to 4.572
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 8
     - 5.436 to 11.484
   * - ``bist_done``, ``bist_fail``, ``bist_start``
     - 3
     - 12.348 to 14.076
   * - ``ctl_busy``, ``ctl_threads[3:0]``
     - 5
     - 14.940 to 18.396
   * - ``doc_slot[3:0]``, ``doc_valid``
     - 5
     - 19.260 to 22.716
   * - ``ps_slot[3:0]``, ``ps_valid``, ``ps_value[31:0]``
     - 37
     - 23.580 to 54.684
   * - ``ld_addr``, ``ld_data``, ``ld_op``, ``ld_stall``, ``ld_valid``
     - 79
     - 55.548 to 122.940


Supply
------

Each rail has a bump every 50 um in x and y. VDD bumps stand at x = 25, 75,
... 375 um and VSS bumps 25 um east of them, at x = 50, 100, ... 400 um, in
the same five rows at y = 25, 75, 125, 175 and 225 um. That is 40 bumps for
each rail. The sign-off configuration of the top feeds each rail at nine
points under each pad, on its three M9 straps and at the pad centre and 5 um
above and below it, 360 points for each rail. If your bump map places the
pads elsewhere, the drop figures below do not hold, and the top's drop must
be analysed again with your pad positions.

.. list-table:: Power grid of the top
   :header-rows: 1
   :widths: 12 10 30 40

   * - Layer
     - Direction
     - Width, spacing, pitch (um)
     - Use
   * - M9
     - V
     - 2.0 wide, a strap every 5, five of a rail then five of the other
     - three under each bump column and one 10 um to either side, the supply
       pins of the block
   * - M8
     - H
     - 1.6 wide, two straps of each rail in every 10, 0.9 apart
     - mesh over the whole block, joins the walkers' M7 pins
   * - M7
     - V
     - 0.544, 4.856, 10.8
     - band and channels
   * - M5, M6
     - V, H
     - 0.12 and 0.288, pitch 5.4
     - band and channels
   * - M1, M2
     - H
     - 0.018, pitch 0.54
     - followpins

The M9 straps run the full height of the block, from y = 0.531 to 264.609 um.
The strap pitch gives VDD one more strap at x = 420 um, which has no bump
above it. An M8 strap in each gap of the grid's M8 straps, M9 straps beside
the bump columns and more M9 straps over the walkers are added by the supply
ECO on the routed top, ahead of its timing ECO (`top_ir_2`_, `closure_2`_). Inside each walker, M5 and M6 straps lie over the window, rotator
and comparators, and M7 straps form the walker's supply pins (Walrus-TWE
specification, section "Power grid and IR drop").

The limit is 3% static drop per rail at 1.25 times virus power, which is 2.4%
at virus power. The top takes 1.8% of it, from the bumps to the walker pins
and its own cells, and each walker 0.6%. The sign-off command reports power
and drop but no current, so the currents below are derived from the power at
0.63 V and were not measured.

.. list-table:: Supply at virus power, SS (estimates)
   :header-rows: 1
   :widths: 38 12 16 16 18

   * - Figure
     - Limit
     - VDD
     - VSS
     - Run
   * - Power of the block
     - none
     - 102.91 mW
     -
     - `closure_3`_
   * - Current of the block, derived
     - none
     - 163.3 mA
     - 163.3 mA
     - from `closure_3`_
   * - Current at 1.25 times virus power, derived
     - none
     - 204.2 mA
     - 204.2 mA
     - from `closure_3`_
   * - Power of one walker, and its current derived
     - none
     - 23.49 mW, 37.3 mA
     -
     - `closure_3`_
   * - Drop, top share
     - 1.8%
     - 0.853%
     - 0.731%
     - `closure_3`_
   * - Drop, walker share
     - 0.6%
     - 0.440%
     - 0.450%
     - `closure_3`_
   * - Drop of both levels, summed
     - 2.4%
     - 1.292%
     - 1.183%
     - `closure_3`_
   * - Drop at 1.25 times virus power
     - 3%
     - 1.615%
     - 1.477%
     - `closure_3`_

The power of the virus run counts 1.15 mW for each accessed macro on top of
an idle 0.05 mW, because the kit's SRAM views do not model access power. The
top's worst VDD point, 5.37 mV, lies at the supply pins of walker 1, where
that walker's current enters the top's mesh, below the bar of 5.67 mV (half
the top's share), and no hot spot is left.


Clock
-----

``clk`` enters on M4 at (0, 1.02) um. The trunk runs up the band to the root
at the west end of the horizontal channel and along the channel to the walker
clock pins, and the branches are balanced to the registers of all levels
(Walrus-TWE specification, section "Clock tree"). Your spine must deliver the
clock to this pin. Insertion delay counts from the pin to the latest clock
sink, the registers and SRAM clock pins inside the walkers included.

.. list-table:: Clock tree, SS, with sign-off parasitics
   :header-rows: 1
   :widths: 40 14 26 20

   * - Figure
     - Limit
     - Measured
     - Run
   * - Insertion delay, pin to the latest clock sink
     - 595 ps
     - 558.7 ps, an SRAM clock pin of walker 3
     - `closure_3`_
   * - Insertion delay, pin to the latest register
     - none
     - 554.9 ps
     - `closure_3`_
   * - Skew across the block, registers
     - 100 ps
     - 97.0 ps
     - `closure_3`_
   * - Skew in each walker, registers
     - 80 ps
     - 48.4 ps
     - `closure_3`_
   * - Registers of the top
     - none
     - 457.9 to 554.9 ps
     - `closure_3`_
   * - Clock pins of the walkers
     - 345 ps
     - 272.4 ps (west), 310.3 ps (east)
     - `closure_3`_
   * - Latest sink of a walker after its clock pin
     - 250 ps
     - 248.4 ps, an SRAM clock pin
     - `closure_3`_
   * - SRAM clock pins against the registers beside them
     - none
     - +9.0 to +21.3 ps in the walkers, +9.8 to +18.9 ps in the top
     - `closure_3`_
   * - Mean clock arrival of ``clk``
     - none
     - 474.7 ps
     - `closure_3`_
   * - Skew at the port registers
     - 50 ps
     - 20.1 ps
     - `closure_3`_

All but the last two figures were measured by ``make clock-tree`` on the
final top, after the supply ECO and the timing ECO, with sign-off's netlists
and SS extraction of both levels read into one timing run; the driving cell
of the constraints adds 2.8 ps at the pin, and the figures keep it. The
latest sink stands 3.8 ps after the latest register. The mean arrival and
the port register skew are sign-off's, at SS in func. ``cfg_clk`` enters on
the west edge at y = 49.5 um, and a chain of 13 delay buffers brings the
mean arrival of its registers to within 1.1 ps of the ``clk`` registers (the
clock step of `top_route_2`_), because both clocks run together in scan
shift.


Port timing
-----------

The budgets below are those of the block's constraints and the sign-off limits
(Walrus-TWE specification, section "Timing budgets"). Every delay is taken
against the mean clock arrival at the registers of the block, so your
registers on the other side should be clocked at about the same latency. Each
input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 4 fF. The
minimum delay is 0 ps everywhere. Clock uncertainty is 30 ps for setup and
10 ps for hold, with 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 16 36 10 12 12 14

   * - Interface
     - Ports
     - Clock
     - Input, func
     - Output, func
     - Left inside
   * - document stream
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` in, ``s_axis_tready`` out
     - ``clk``
     - 450 ps
     - 450 ps
     - 520 ps
   * - scores
     - ``score_ready`` in, ``score_valid``, ``score_tag``, ``score_value`` out
     - ``clk``
     - 500 ps
     - 550 ps
     - 470 ps in, 420 ps out
   * - register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns
     - 2.97 ns
   * - test pins
     - ``test_mode``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 300 ps
     - 300 ps
     - 670 ps

In shift mode every port gets 3.0 ns in and out, 30% of the 10 ns period.
``test_mode`` and ``scan_en`` are held at 0 in functional mode, so their
functional budget matters only for ``scan_out``. Both resets enter through a
two-flop synchronizer in their own domain. You may drive them without regard
to the clock, and the constraints bound each reset to 1.0 ns to its
synchronizer with no hold check.


Bring-up
--------

Resets
~~~~~~

Run both clocks and hold ``test_mode`` and ``scan_en`` at 0. Then follow these
steps (Walrus-TWE interface, section "Resets"):

1. Hold ``rst_n`` low for at least four ``clk`` cycles and ``cfg_rst_n`` low
   for at least four ``cfg_clk`` cycles.
2. Release both. The core stays in reset for 32 ``clk`` cycles after
   ``rst_n`` rises. Meanwhile ``s_axis_tready`` and ``score_valid`` are low,
   and the register port acknowledges every request itself with zero read data
   and no write.
3. Read ID (address 0x00), which returns 0x54574531 once the core is out of
   reset.
4. Load a forest and send documents, as below.

Each reset may also be used alone. A core reset loses every staged, resident
and unreturned document, clears the tree counts and every register, and leaves
the node slots undefined, so you must load the forest again after it. A
register port reset leaves the core running and its registers as they were,
and a request open at that moment may or may not have been performed.

Loading a forest and scoring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every packet on the stream starts with a header whose bits 63:60 give its type
(Walrus-TWE interface, section "Document stream"). For each walker in turn,
send its nodes packets (type 2, walker in bits 49:48, start slot in 42:32,
count in 11:0) and then its roots packet (type 3, walker in 49:48, tree count
in 6:0). The records must follow Walrus-TWE specification, section "Forest
layout". STATUS.forest (address 0x01, bit 1) is set by the first roots packet.
A walker without trees gets a roots packet of count 0.

A document is a type 1 header with its tag in bits 7:0 and 32 beats of
features. Scores leave on ``score_valid`` and ``score_ready`` in the order in
which the headers were accepted, with the header's tag. A nodes or roots
header waits until every earlier document has been walked, so you can change
the forest at any time without affecting earlier scores. Leave THREADS
(address 0x03) at 0, which selects every thread context.

Memory test
~~~~~~~~~~~

The March C- test runs on all 43 memories at once (Walrus-TWE interface,
section "Memory test"):

1. Wait until STATUS.idle (address 0x01, bit 0) reads 1.
2. Write 1 to BIST (address 0x04). A start while the engine is not idle is
   refused and sets ERROR.bist_refused (address 0x02, bit 3), which you clear
   by writing 1 to it.
3. Poll BIST_RESULT (address 0x05) until bit 0 (done) is 1. The test takes
   fewer than 6,000 ``clk`` cycles, and the stream and score ports are held
   meanwhile.
4. Read bit 1 (fail) and bits 6:2, which name the top (bit 2) or the walker
   (bits 3 to 6) that found a fault.
5. Load the forest again. The test overwrites every memory and clears the tree
   counts, so documents sent before a new roots packet score 0.


Scan
----

The block has 20 scan chains from ``scan_in[19:0]`` to ``scan_out[19:0]``
(Walrus-TWE specification, section "Test structures"). Chains 4w to 4w+3 run
through walker w, and chains 16 to 19 through the top. Every flip-flop is a
muxed-D ``SDFHx1`` with a synchronous reset. It has only an inverted output,
so a chain of odd length returns its pattern inverted, and a bit taken from
``scan_in`` appears at ``scan_out`` n - 1 shift edges later on a chain of n
flops.

To shift, set ``test_mode`` and ``scan_en`` to 1 and run ``clk`` and
``cfg_clk`` together at 100 MHz from the tester. ``test_mode`` opens every
clock gate. A ``DLLx1`` lockup latch, clocked by ``clk``, stands where
chain 19 passes from ``clk`` to ``cfg_clk`` flip-flops. Chain 19 ends on a
``cfg_rdata`` register (``cfg_rdata[23]`` in `top_route_2`_), which drives
``scan_out[19]``. The walker has one clock and no lockup latch.

In `closure_3`_ the walker's 6,827 scan flops form four chains of 1,706 and
1,707 flops, balanced within one flop (``make check-floorplan`` on its
placed database), so chains 0 to 15 of the block hold 1,706 or 1,707 flops,
and the top's own chains 16 to 19 hold 1,145 each. ``make scan-shift``
prints these lengths for the build at hand; in `closure_3`_ it shifted a
pattern through all 20 chains of the netlist with no mismatch.


Virus testbench
---------------

The testbench ``twe_tb`` runs in Verilator. Build it with ``make tb-build``
and run the virus test with ``make tb-virus``, which calls::

    build/tb/obj_dir/Vtwe_tb +test=virus +period_ns=1

``make tb-run`` runs all twelve tests and prints one line for each, with its
verdict and its FIGURE lines. Each run ends with BENCH PASS or BENCH FAIL. The
virus case sends 64 documents twice against 64 trees in every walker, so the
loader refills while the first pass is walked. Every feature swings between
low and high from one document to the next, and every threshold lies in the
middle of the range, so every comparison and every path flips.

.. list-table:: FIGURE lines of the virus run
   :header-rows: 1
   :widths: 28 46 14

   * - FIGURE
     - Meaning
     - Last recorded
   * - ``virus_cycles_per_document``
     - mean cycles between scores from the 16th to the 64th, the last of the
       first pass. The run fails above 268, the steps a document takes in
       every walker.
     - 268
   * - ``virus_from_ns``
     - time at which the 17th score was taken
     - 13,430.5 ns
   * - ``virus_to_ns``
     - time at which the 64th score was taken
     - 25,810.5 ns

The two times bound the steady part of the run, in which every walker steps
and the loader refills. The recorded figures are those of the sign-off run of
`top_route_2`_. The sign-off configurations name no power window, so the
command takes the activity of the whole virus run. In
`top_route_2`_ the virus run drew more cell power than the sustained run,
11.200 against 10.769 mW in the walker and 4.988 against 4.842 mW in the top
(estimates).


Hand-off views
--------------

``make views`` builds the views of each level from its final database,
``twe_walker`` first. It never starts the flow, and it stops when a file of
the final database is missing. ``make views-check`` reads every view back.
Each level's files land in ``build/handoff/twe_walker/`` or
``build/handoff/twe_top/``, where LEVEL below stands for the level.

.. list-table::
   :header-rows: 1
   :widths: 34 56

   * - File
     - Content
   * - ``LEVEL.gds``
     - the layout of the final database. The top's layout contains the walker
       layout.
   * - ``LEVEL.lef``
     - the abstract written from the final database
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models, one corner a session. They carry no on-chip variation,
       so you must apply your own derate. The top's models read the walker's
       model of the same corner.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics. The kit's extraction rules hold one RC corner, so each file
       is the same extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, written at the slow corner from the
       block's constraints
   * - ``manifest.csv``
     - every view and the run's final files, each with its size, SHA-256,
       source, run folder and commit, marked ``-dirty`` when the checkout differed from
       the commit

Check the manifest to see which build you received. Until the top is signed
off, its views come from the best routed database.

The drop maps of the virus run are kept in ``runs/`` beside the run records.
``make ir-maps`` draws them again from the last sign-off run of each level,
and with ``IR_AFTER`` set it draws a before and an after map on one scale.

.. list-table::
   :header-rows: 1
   :widths: 44 30 16

   * - Maps
     - State
     - Run
   * - ``ir_twe_walker_VDD_before.png``, ``ir_twe_walker_VSS_before.png`` and
       the same ``_after``
     - walker, which the supply ECO left unchanged
     - `closure_1`_
   * - ``ir_twe_top_VDD_before.png``, ``ir_twe_top_VSS_before.png``
     - top after its timing ECO, before the supply ECO
     - `closure_1`_
   * - ``ir_twe_walker_VDD_closure_3.png``, ``ir_twe_walker_VSS_closure_3.png``,
       ``ir_twe_top_VDD_closure_3.png``, ``ir_twe_top_VSS_closure_3.png``
     - the signed-off build: walker with SRAM clock twins, top after the
       supply ECO and the timing ECO
     - `closure_3`_
   * - ``ir_twe_top_VDD_after.png``, ``ir_twe_top_VSS_after.png``
     - top after the supply ECO and the timing ECO, on the walker of
       `closure_2`_
     - `closure_2`_
   * - ``ir_twe_walker_VDD_first.png``, ``ir_twe_top_VDD_first.png`` and the
       maps without a suffix
     - earlier builds
     - `walker_route_1`_ to `walker_route_3`_, `top_route_1`_, `top_route_2`_

Each map marks the worst point and every hot spot of its run, on one scale
per level; no hot spot is left in `closure_2`_ or `closure_3`_. The walker's
worst point moved from a clock leaf between a feature bank and a node bank,
at 4.43 mV, to 2.5 mV at a register tree buffer once its M5 straps were
doubled between neighbouring banks (`walker_route_2`_); in `closure_3`_ it
lies at two of the SRAM clock twins, 2.77 mV (VDD) and 2.84 mV (VSS), where
the banks block the lower straps.


Open items
----------

Both levels are signed off on the build of `closure_3`_ (``make signoff``,
``16 passed, 0 failed``; ``SIGNOFF PASS twe_top: 30 passed``, setup +36.5 ps,
hold +3.8 ps, no virus drop hot spot), in which each walker SRAM has a clock
leaf of its own and every clock sink is within 595 ps. The hand-off views
of release 1.0 come from the build of `closure_2`_; no release run has been
made on this build. These items stay open:

- the top keeps 3,854 hold buffers, 3,126 of them on scan shift links, and
  880 clock delay buffers; a clock step that cut them to 1,269 and 78 missed
  hold and block skew in its full build and was taken back (`top_cts_4`_,
  `top_cts_5`_)
- the walker's timing model at FF reads hold on the link-to-walker pins
  about 10 ps better than the flat netlist, because the models carry no
  on-chip variation and the walker's own derates are lost (Walrus-TWE design
  review, case 36); the top carries a 12 ps hold margin on walker pins, and
  your derate on the models must cover the walker's share

Release 1.0 is commit ``25d7f66``, with ``SIGNOFF PASS`` from the release
bars at both levels (`release_1_0`_).

These figures are estimates.

.. _closure_1: ../runs/closure_1.rst
.. _closure_2: ../runs/closure_2.rst
.. _closure_3: ../runs/closure_3.rst
.. _release_1_0: ../runs/release_1_0.rst
.. _top_ir_1: ../runs/top_ir_1.rst
.. _top_ir_2: ../runs/top_ir_2.rst
.. _top_cts_4: ../runs/top_cts_4.rst
.. _top_cts_5: ../runs/top_cts_5.rst
.. _top_floorplan: ../runs/top_floorplan.rst
.. _walker_outline: ../runs/walker_outline.rst
.. _walker_scan_1: ../runs/walker_scan_1.rst
.. _walker_route_1: ../runs/walker_route_1.rst
.. _walker_route_2: ../runs/walker_route_2.rst
.. _walker_route_3: ../runs/walker_route_3.rst
.. _top_route_1: ../runs/top_route_1.rst
.. _top_route_2: ../runs/top_route_2.rst
.. _top_route_3: ../runs/top_route_3.rst
.. _top_hold_eco_1: ../runs/top_hold_eco_1.rst
.. _top_route_4: ../runs/top_route_4.rst
