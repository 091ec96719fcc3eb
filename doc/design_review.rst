Walrus-TWE design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it step by step and recomputing its budgets.
Each fault below was shown with a case that fails, and the plan was fixed.
Cases 1 to 11 come from the first reading and cases 12 to 17 from a second
reading of the fixed plan. The last column names the testbench run or check
that covers each case. The runs are described in Walrus-TWE specification,
section "Verification".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With leaves stored as records of their own, a tree with four comparisons
       on every path took five steps. A document then needed 1,280 steps and
       320 cycles against 256, and full binary trees of depth four needed 2,944
       slots against 2,048.
     - high
     - Leaf scores are stored in the record of the parent after its thresholds,
       threshold 0 moves into the header, and a child record may be up to eight
       slots. Depth counts comparisons, so a binary tree of depth four takes
       four steps and 23 slots.
     - workload, with ``cycles_per_document`` at most 256, and binary64
   * - 2
     - A feature word sent to all four walkers could be written only in a cycle
       in which no walker read its bank, about 1 cycle in 16 with random
       features. A 32-word refill took about 512 cycles, and a forest testing
       one bank stopped refill until the walkers drained.
     - high
     - Each walker buffers refill words for each bank and writes them in its
       free cycles. A word that has waited 16 cycles forces one issue bubble,
       and the loader stalls while a buffer is full.
     - virus and bank0
   * - 3
     - A forest of three trees left walker 3 with none. It never sent a partial
       sum, the first score never left, and the stream stalled after 16
       documents.
     - medium
     - A walker compares its tree counter with its own tree count, which may be
       zero, and then sends a zero sum at once.
     - forests
   * - 4
     - The block runs at the rate of its slowest walker. Walker 0 with trees of
       4.5 steps on average set 288 cycles per document, and a workload of
       trees all of depth four could not show it.
     - medium
     - The forest compiler deals trees so that the walkers' expected steps per
       document are equal. The workload has trees of depths two to six, four on
       average in each quarter.
     - workload
   * - 5
     - Score table words were never cleared. A tag reused after 256 documents
       added the old score, and the first document after power-up added the
       unknown contents of the macro.
     - medium
     - An arrival count per document slot makes the first partial sum write the
       word and the next three add to it.
     - tags (300 documents), and the testbench on the netlists
   * - 6
     - A core reset alone, one cycle after the ``clk`` side raised its
       acknowledge, cleared the read data while ``cfg_ack`` still reached the
       host, which took a wrong value. A reset after a write could perform the
       write twice.
     - medium
     - The core reset is passed into the ``cfg_clk`` domain. While it is
       asserted, the register side completes an open request with an
       acknowledge, zero data and no write, and forwards nothing new until the
       ``clk`` side is out of reset with its acknowledge low. The read-data
       register has no reset.
     - reset_core, with a reset at each handshake phase and an access in the
       first cycle after it
   * - 7
     - A thread context behind a clock gate that opened only on a write kept
       its old job through a core reset, and issue walked a freed slot in the
       first cycle after the reset.
     - medium
     - All clock gates are held open while their domain is in reset.
     - reset_core in mid-traffic, and the four-state check that no control
       output is unknown after reset
   * - 8
     - A tag reused while its document was in flight, or 256 documents held
       back by a stalled score port, mixed the sums of two documents in one
       table word.
     - high
     - A 256-bit busy vector marks accepted tags until their scores are taken.
       The receiver holds ``s_axis_tready`` low on a header whose tag is busy.
     - tags, with tag reuse, random ``score_ready`` gaps and a long stall
   * - 9
     - A memory test started while documents were walking overwrote the node
       and feature stores. Documents in flight returned wrong scores and later
       ones scored zero.
     - high
     - The start is taken only while the engine is idle and is otherwise
       refused with an error bit. The stream and score ports are held during
       the test, and the forest must be loaded again after it.
     - mbist, including a start while busy and scores after the reload
   * - 10
     - A central spine set the west and east walkers 52 um apart against the
       12 um channel limit, and it was too narrow for the macros of the top.
     - high
     - The walkers form a 2 by 2 array with channels of at most 12 um, and the
       logic and macros of the top sit in a 54 um band along the west edge.
     - the top's floorplan check (outline, channels, pin sides, clock
       corner, macro orientation and keep-outs, M7) on the final top in
       ``make signoff``, and on the top's settings and pin script in CI
   * - 11
     - The fakeram views already state about 2.8 mW a macro whatever the
       access. Adding 1.2 mW counted 4.0 mW a macro and 173 mW in all against
       51.6 mW, and put the drop of the top at an estimated 3.5% against its
       share.
     - high
     - The power and IR runs read a run-time copy of each fakeram view with its
       internal power removed and its leakage at the idle 0.05 mW, and add
       1.15 mW for each accessed macro. Each bump feeds the M9 straps under its
       pad. The drop is divided 0.6% to the walker and 1.8% to the top.
     - sign-off power and IR at both levels, with a run record that shows
       1.2 mW a macro
   * - 12
     - A slot could become ready while its features were still in the refill
       buffer of a walker, and a thread read a feature of the previous
       document.
     - high
     - The slot ready is pending until both refill buffers are empty, and
       ``ld_stall`` holds further words meanwhile.
     - forests (few resident documents) and bank0
   * - 13
     - A new forest could overwrite the old one while earlier documents were
       still staged, and they were scored with the new forest.
     - high
     - A nodes or roots header is held until each document accepted before it
       has been walked by all four walkers. This is what idle means for forest
       writes.
     - forests (parts streamed back to back) and tags
   * - 14
     - A document waiting at the end of a memory test blocked the forest that
       would have released it, and the stream hung.
     - medium
     - The memory test clears the tree count of each walker instead of holding
       documents. Documents sent before a new forest complete with a score of
       0, and STATUS.forest shows that no forest is loaded.
     - mbist
   * - 15
     - Clock branches balanced to the walker clock pins left the walkers'
       registers later than those of the top by the delay of the walker tree,
       against the 100 ps block skew limit, and a root midway along the channel
       wasted insertion delay.
     - medium
     - The tree of the top is balanced to the registers, including the internal
       insertion of each walker. The 595 ps is split before hardening, 250 ps
       to the tree inside the walker and 345 ps to the trunk of the top, and
       the root sits at the west end of the horizontal channel.
     - ``make clock-tree``: insertion delay at every clock sink and skew over
       the registers of all levels, on the routed levels
   * - 16
     - Feature refill could force issue bubbles for a forest that reads only
       one bank, giving 272 cycles per document against 256.
     - medium
     - The feature bank is selected by feature bit 2 XOR document slot bit 0,
       and the threads form two parity groups, so both banks have free cycles.
     - bank0, which prints its cycles per document
   * - 17
     - After a short core reset, a register write reported as not done could
       still take effect, because the register side saw the reset too late.
     - medium
     - The core reset is stretched to 32 ``clk`` cycles. The register side
       always sees it and drops its forwarded request before the core leaves
       reset.
     - reset_core, with a short pulse and a write during reset that must not
       take effect

The budgets that were recomputed and fit are the walker outline at 54% and
1.4:1, the range of the thread count, the pin counts on each edge, the walker
stage delays, the insertion delay to the farthest register (an estimated 480 to
530 ps of 595), the port budgets and the scan chain lengths. They rest on hand
estimates, and placed timing must confirm them.

Cases found in layout
---------------------

These cases were found in the routed builds and their sign-off runs, after
the RTL freeze. Each is an implementation fault, and none changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - Nets from the band to the east walkers were routed along the die edge
       past walker 0 and walker 2, where no row allows a repeater for 183 um:
       90 pins over the 320 ps slew limit (565 ps at worst), and flat setup
       missed by 9.7 ps on ``scan_in[13]`` into walker 3.
     - high
     - Routing obstructions over the edge strips, and a repeater chain at most
       70 um apart along the channels for every crossing, from the track count
       and the parasitics of the worst net (Walrus-TWE specification, section
       "Crossings to the east walkers").
     - top_cts_3 and the next routed top; sign-off's electrical check and
       ``make flat-timing``
   * - 19
     - The clock step hung an SRAM clock pin on a BUFx4 delay buffer 54 um
       away, and 7 register clock pins reached 68.1 ps against 60 ps.
     - medium
     - SRAM clock pins go only onto the tree builder's BUFx12 leaves, and a
       delay buffer drives at most eight registers within 25 um.
     - sign-off's clocks check on the next routed top
   * - 20
     - Hold in shift missed by 3.0 ps from ``core_ack`` into the acknowledge
       synchronizer. The flow's estimate read that path 24.1 ps better than
       sign-off.
     - medium
     - The flow's constraints give the paths between ``clk`` and ``cfg_clk``
       20 ps more hold uncertainty, and a hold ECO stage reads sign-off's
       failing endpoints. The ECO's first trial did not route clean.
     - ``make top-hold-estimate``, top_hold_eco_1, sign-off's slack check
   * - 21
     - Flat timing of the hierarchy failed where the top's own sign-off
       passed, on the same crossings as case 18.
     - medium
     - As case 18.
     - ``make flat-timing``
   * - 22
     - The top carries about 4,400 hold buffers and 711 clock delay buffers
       among 25,671 cells, in the band where the virus drop is highest.
     - low
     - Open. The tree builder spreads the top's registers over 170 ps,
       mostly by branch, and the clock step delays early leaves one by one
       (859 buffers). Delaying whole branches high in the tree took 44
       buffers on branches and 13 on leaves, 78 delay buffers in all; with
       the order of case 29 the full build then read block skew at 110.6 ps
       against 100 ps, because a branch stops once its latest register is
       within 40 ps, and it was taken back.
     - top_cts_5
   * - 23
     - The walker's final stage depended on its route only through a stamp, so
       a final database from an earlier session survived a rebuilt route.
     - medium
     - Each walker stamp hashes the database of the stage before it.
     - make_stamps
   * - 24
     - The reset of the link registers, gated with a walker output in a gate
       beside the east walker, crossed the channels twice and missed setup by
       37.9 ps (``g_link[1].u_link/ld_stall``), where the global route's
       estimate had read +0.4 ps.
     - high
     - Repair after the tree and after global routing aims 20 ps above zero,
       and the crossing step moves such gates to their loads where that
       leaves fewer crossings. The first fix closed the path (+51.9 ps); the
       second did not catch the reset gates, whose reset came from a buffer at
       the channel crossing.
     - top_route_4, sign-off's slack check
   * - 25
     - Scan nets stitched after the crossing step ran between the band and
       the east column without repeaters: 16 pins over the 320 ps slew limit,
       512 ps at worst.
     - medium
     - The crossing step runs again after stitching, on the nets that carry
       no repeaters yet (112 repeaters on 26 nets).
     - top_route_4, sign-off's electrical check (no pin over)
   * - 26
     - Clock leaves spread their registers over 80 to 120 um, and 17 clock
       pins reached 80.4 ps against 60 ps. With long leaf wires buffered, 18
       pins of one leaf still reached 71.6 ps: that leaf also drove the clock
       pins of both stage SRAMs.
     - medium
     - Leaf wires over 50 um are buffered after the tree. The timing ECO puts
       SRAM clock pins that share a leaf with registers on a twin of the leaf
       buffer; the clock step itself still hangs them on the nearest leaf.
     - top_route_4, sign-off's clocks check
   * - 27
     - Walker 1's ``scan_out[0]`` reaches the port ``scan_out[4]`` on the west
       edge 17.4 ps after its budget of 30% of the period in func at SS: 433 ps
       inside the walker and 455 ps across the channels and the band.
     - medium
     - The timing ECO resized five cells on sign-off's extraction and routed
       the top again; sign-off then read +18.7 ps. The route stays long,
       because the east walkers' scan pins sit far from the test pins.
     - top_route_4, sign-off's slack check
   * - 28
     - The ECO's detailed route, in a session of its own, takes up every net
       of the top, so that a handful of cells costs a whole route.
     - low
     - None in the flow. The ECO runs once, with every repair in one pass, at
       the build's thread count.
     - top_hold_eco_2, top_route_4
   * - 29
     - Four in five of the top's hold buffers (3,125 of 3,844) sit on scan
       shift links. The chains are stitched by location before the tree, and
       2,209 of the 3,103 links between clock leaves took buffers, while no
       link inside one leaf did.
     - low
     - Open. A link between leaves loses hold to the derate on the two
       unshared clock branches, not to skew: it read about 13 ps less than a
       link inside a leaf at the same skew. Ordering by leaf (top_cts_4)
       overflowed global route or missed setup; ordering by a hold cost that
       counts that derate missed setup after global route on its own, and
       with the branch delays of case 22 the full build kept 415 hold
       buffers on scan links (3,125 before) and 1,269 in all (3,863), but
       missed hold by 5.2 ps at FF on a new link from the score queue to the
       link registers, and block skew. It was taken back.
     - top_cts_4, top_cts_5
   * - 30
     - Each walker's supply point in the top's virus drop map lay above half
       the top's share (8.2 to 9.4 mV on VDD, up to 6.4 mV on VSS, against
       5.67 mV): the top's M8 mesh had one strap of each rail every 10 um and
       M9 straps only under the bump columns, 35 um apart for a rail.
     - medium
     - The supply ECO adds a second M8 strap of each rail and M9 straps 10 um
       either side of each bump column, with their vias. The worst VDD point
       fell to 6.44 mV, and two of the six hot spots stay (walkers 1 and 0).
       The added metal cost the path to ``scan_out[4]`` 2.9 ps of setup.
     - top_ir_1, sign-off's ir and slack checks
   * - 31
     - pdngen run again on the routed top leaves out a via wherever a signal
       wire stands in its way (110 on VDD alone), and VSS fell into pieces.
       A widened M8 strap is refused, since M8 takes at most 2 um.
     - low
     - The supply ECO adds straps and copies of the grid's own vias with odb,
       and leaves the rest of the grid as it is.
     - top_ir_1, sign-off's grid and drc checks
   * - 32
     - The supply ECO's new M8 straps stood 0.64 um from the grid's, where
       the kit's rule M8.S.8 wants 1 um between shapes with an edge over
       1 um. Sign-off lists M8.S.8 among the rules that stock blocks break
       and does not judge it, so the top passed with 52 such markers in the
       windows that its deck ran on. The grid script's comment had the grid's
       strap offsets wrong (2 and 7 um for 1.74 and 6.74 um).
     - medium
     - The new M8 straps stand in the middle of each 3.4 um gap at 1.36 um,
       new M9 straps keep 1 um too, and each via is fitted to its crossing.
       ``make strap-spacing`` measures every facing pair of supply shapes on
       M8 and M9 and fails below 1 um; it failed on the first supply ECO's
       top (52 pairs at 0.64 um) and refuses a strap put 0.5 um from another
       (``make strap-spacing-negative``).
     - top_ir_2, ``make strap-spacing``
   * - 33
     - The first supply ECO lowered the top's setup slack at SS in func from
       +18.7 to +15.8 ps on ``scan_out[4]``, although that path's arrival
       grew by only 0.44 ps. The port budgets are set against the register
       whose clock arrival lies nearest the mean, and the mean moved by
       0.58 ps, so that another register with an earlier capture edge
       (2.4 ps) became the reference.
     - low
     - The timing ECO now follows the supply ECO and repairs setup wherever
       sign-off has less than 20 ps. On the first supply ECO's top that gave
       +19.9 ps, with three cells swapped to a faster flavour, one sized up
       and two slew buffers. The fresh-clone run of that order gave +0.3 ps
       on the same path (case 35).
     - top_ir_2, closure_2, sign-off's slack check
   * - 34
     - The timing ECO's search for SRAM clock pins that share a leaf with
       registers counts the SRAMs themselves as registers, so a second run
       on a database that it has already mended finds the SRAMs' own leaf
       and stops with an error.
     - low
     - None. The flow runs the timing ECO once on each database; the trial
       that ran it a second time left that search out.
     - top_ir_2
   * - 35
     - The fresh-clone run with the timing ECO after the supply ECO left
       ``scan_out[4]`` at +0.3 ps at SS in func, against +18.7 ps in the
       first closure run, from a repair of the same kind. Placement repair
       had left two buffers of that output 97 and 23 um outside the box of
       their driver and load, so that its wire ran 143 um east along the
       channel and back. The ECO's route drew that wire again, and the stage
       after the crossing chain grew from 96 to 113 ps.
     - medium
     - The timing ECO moves each buffer or inverter on the worst path into an
       endpoint below its setup target that stands more than 10 um outside
       its driver and load to the middle of the two; crossing repeaters stay.
     - closure_2, sign-off's slack check
   * - 36
     - Flat timing of the hierarchy missed hold at FF in func by 0.5 ps from
       ``g_link[1]`` into walker 1 (``ld_data[20]``), where the top's sign-off
       reads +9.4 ps on the walker's timing model. On each of the five
       link-to-walker paths that flat timing lists, it reads 9.8 to 10.1 ps
       less. For ``ld_data[20]`` the model holds 81.9 ps after the walker's
       clock pin, and the flat netlist 91.8 ps (the register's clock 156.3 ps
       after the pin, 66.5 ps of buffers, 2.0 ps of hold). A model
       written from sign-off's FF extraction instead of the flow's holds the
       same 81.9 ps, while the walker's own timing of the path in that session
       needs 92.7 ps (register clock 155.2 ps, 64.5 ps of buffers, 2.0 ps of
       hold): the timing model writer sets the hold constraint about 11 ps
       below the walker's own timing. The difference is the walker's own
       on-chip variation: the model is written without derates, and
       without the 1.05 late derate on the clock (155.2 / 1.05 = 147.8 ps)
       and the 0.95 early derate on the data (64.5 / 0.95 = 67.9 ps) the
       same path needs 147.8 - 67.9 + 2.0 = 81.9 ps, the model's figure.
       The top's constraints derate only the top's own cells, so the top's
       sign-off does not see the walker's share.
     - medium
     - The hold ECO aims 12 ps higher on walker pins (15 ps against 3 ps),
       which gave 19 of them one buffer each.
     - closure_2, ``make flat-timing``
   * - 37
     - The clock check judged insertion delay over the registers alone, and
       the walker's ten SRAM clock pins are clock sinks too. The walker's
       clock step hung them two to a leaf of registers, 12 to 53 um from the
       leaf buffer, so at global route they stood up to 77.3 ps after the
       walker's latest register. The block's latest sink was an SRAM clock
       pin, which no check measured.
     - high
     - Each walker SRAM clock pin gets a twin of its nearest leaf buffer on
       the leaf's input net, standing at the pin (16.5 ps after the latest
       register at global route). ``make clock-tree`` judges insertion delay
       at every clock sink of all levels and states each SRAM pin's offset
       from the registers beside it. On the final top of closure_3 it read
       558.7 ps at an SRAM clock pin of walker 3, 3.8 ps after the latest
       register, with sign-off's extraction.
     - walker_cts_2, closure_3, ``make clock-tree``
   * - 38
     - The floorplan check judged only a walker. Nothing held the top to its
       1.6:1 outline, its channels, its pin edges, the clock corner, the
       orientation and keep-outs of its macros or M7, and ``make signoff``
       ran no floorplan check, nor the walker's chain check.
     - medium
     - The check judges the top with its own figures on the final top and
       the walker with its chains on its placed database, both in ``make
       signoff``, and the top's settings and pin script in CI.
     - ``make check-floorplan-top`` and its negative, ``make
       check-floorplan-top-settings`` and its negative in CI
