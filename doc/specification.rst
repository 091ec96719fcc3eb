Walrus-TWE specification
========================

Walrus-TWE scores documents against a boosted ranking forest. A document is 128
unsigned 16-bit features with an 8-bit tag, and its score is the 32-bit sum of
the leaf scores that the trees of the forest give it. The engine has four
identical walker partitions and a top level. The top receives documents and
forests on a 64-bit AXI4-Stream, copies each resident document into all four
walkers, adds the four partial sums and returns one tagged score per document,
in the order in which the documents arrived. Each walker holds a quarter of the
trees and walks all of them for each resident document.

The engine is built in ASAP7 with the fakeram macros of the kit and runs at
1.0 GHz at SS, 0.63 V, 100 C. Ports, packets and registers are specified in
Walrus-TWE interface.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 20 10

   * - Level
     - Module
     - Instances
     - Cells (estimated)
     - Macros
   * - partition
     - ``twe_walker``
     - ``u_walker0`` to ``u_walker3``
     - 27,000 each
     - 10 each
   * - top
     - ``twe_top``
     - one
     - 18,000 of its own
     - 3

The block is therefore about 126,000 cells and 43 macros. The parameter
``THREADS`` of ``twe_walker`` is the number of thread contexts in a walker. It
was planned at 16 and may be set from 8 to 24, always even, once the first
synthesis has been counted. It is 8, the value that comes nearest 27,000 cells:
the walker synthesized to 28,951 cells with 8 threads and 29,961 with 16, so
the contexts move its size less than the pipeline registers, refill buffers,
root table and partial sums do.


Node store
----------

The node store of a walker is eight 256x64 banks, 2,048 slots of 64 bits. Slot
s is in bank s mod 8 at row s div 8. A tree node is stored as a record of one
to eight slots: a header slot, then the slots of its remaining thresholds, then
the slots of its leaf scores.

.. list-table:: Node header slot
   :header-rows: 1
   :widths: 14 10 50

   * - Field
     - Bits
     - Contents
   * - feature
     - 6:0
     - index of the tested feature, 0 to 127
   * - count
     - 11:8
     - number of thresholds n, 1 to 15
   * - stride
     - 14:12
     - size of each stored child record in slots, minus one
   * - bitmap
     - 31:16
     - bit i set when child i is a node, clear when it is a leaf
   * - base
     - 42:32
     - slot address of the first stored child
   * - threshold 0
     - 63:48
     - the lowest threshold

Bits 7, 15 and 47:43 of the header are zero. Thresholds are unsigned 16-bit
values in ascending order. Threshold k, for k from 1 to n-1, is in slot 1 +
(k-1) div 4 of the record, in lane (k-1) mod 4, where lane i is bits
16i+15:16i. Leaf scores are 32-bit two's complement values in child order. They
start at slot f = 1 + ceil((n-1)/4), and leaf j is in slot f + j div 2, in bits
31:0 for even j and 63:32 for odd j.

A step compares the feature with all n thresholds. The chosen child c is the
number of thresholds strictly less than the feature, from 0 to n. Let p be the
number of set bitmap bits below bit c. If bitmap bit c is set, the next node is
at slot base + (stride + 1) * p, modulo 2048. If it is clear, the child is leaf
c - p, its score is added to the partial sum of the document, and the tree is
finished. The stride is needed because stored children are records of several
slots, which a bare popcount could not address.

The depth of a walk is its number of comparisons, and a walk of depth d takes d
steps. A full binary tree of depth four has seven inner nodes of one slot and
eight last-level nodes of two slots (header and both leaf scores), 23 slots in
all. Sixty-four such trees in one walker take 1,472 of its 2,048 slots.


Feature store
-------------

The feature store is two 256x64 banks that hold 16 resident documents of 128
features. Feature word w of a document holds features 4w to 4w+3, so w =
feature[6:2], and the feature is lane feature[1:0] of the word. Word w of
document slot s is in bank w[0] XOR s[0], at row s * 16 + w div 2.

Consecutive words of a document alternate banks. The XOR with the low bit of
the slot makes even and odd slots use opposite banks for the same feature,
which keeps both banks free for refill half of the time (see `Throughput`_).


Forest layout
-------------

The forest compiler places the forest in the four node stores and root tables.
You must follow these rules when you write a forest:

* A node record is 1 + ceil((n-1)/4) + ceil(m/2) slots for n thresholds and m
  leaf children, and it may not exceed eight slots. The compiler rejects a node
  that would.
* The node children of a node are stored one after another from its base, in
  child order. Each is padded to the node's stride, which is the size of the
  largest of them.
* A leaf has no record. Its score is in its parent's record.
* Depth counts comparisons. A leaf adds no step.
* Slot addresses wrap at 2048, and a record may cross from slot 2047 to slot 0.
* Unused header bits and unused threshold lanes are written as zero.
* A walker takes at most 64 trees, one root table entry each.
* The trees are dealt so that the expected steps per document are equal in
  the four walkers. When all leaves of a tree lie at one depth, its expected
  steps are that depth.

The last rule sets the throughput. A document slot is refilled only after all
four walkers have finished it, and the block therefore runs at the rate of its
slowest walker.


Walker pipeline
---------------

Each step of each thread passes six stages.

.. list-table::
   :header-rows: 1
   :widths: 14 60

   * - Stage
     - Work
   * - issue
     - Take the thread granted in the cycle before, in round-robin order among
       the ready threads. Form the eight bank rows for node address A (row A
       div 8, or the next row, modulo 256, for banks below A mod 8) from the
       rows and bank mask stored in its context, and drive the node banks.
   * - node read
     - The eight node banks read. The 512-bit window is registered beside the
       banks.
   * - rotate
     - Rotate the window by A mod 8 to the node record. Drive the feature bank
       address from the feature field of the header and the document slot.
   * - feature read
     - One feature bank reads. Select the 16-bit lane.
   * - compare
     - Compare the feature with the thresholds (15 comparators, masked by the
       count) and form the child index c.
   * - child
     - Form the masked popcount and the next node address from stride and base,
       or select the leaf score. Write the thread context.

A thread can issue again six cycles after its previous issue. The bound on the
walk loop is seven cycles, and the seventh is held in reserve for one more
register between the node banks and the rotator. That register is added only if
the placed walker cannot bring the banks and the rotator together in one cycle.
The grant for the next issue is chosen one cycle ahead from the state that the
threads will have, for both outcomes of the step in the child stage, so the
issue stage only selects a stored context. The leaf score is added to the
partial sum two stages after the child stage, outside the loop: the first
reads the slot's sum into a register and the second adds the score and writes
it back, with a bypass when two leaves of one slot follow each other. The RTL carries an assertion that a thread is eligible to
issue at most seven cycles after its previous issue.


Threads and dispatch
--------------------

A thread context holds its document slot, tree index and node address. The
threads form two parity groups. Threads 0 to THREADS/2-1 take jobs of even
document slots and the rest take jobs of odd slots. Each group has its own
dispatch cursor, which walks its slots in order (0, 2, ... 14 or 1, 3, ... 15)
and gives each free thread of the group the next (slot, tree) job of a ready
slot. The root comes from a 64-entry root table held in registers. A cursor
prepares its next job ahead of time, and a thread that finishes a tree takes a
new one without losing an issue cycle.

For each document slot the walker keeps a 32-bit partial sum and a tree
counter. When the counter reaches the tree count of the walker, it sends the
partial sum to the top on its ``ps_`` port and frees the slot. The tree count
may be zero, and a walker without trees sends a zero sum as soon as the slot
becomes ready. The THREADS register limits the active contexts of each group,
which the loop run uses to measure the walk loop.


Feature refill
--------------

The loader broadcasts each feature word to all four walkers. A walker cannot
write a word into a bank while its pipeline reads that bank, and it holds the
words in a refill buffer of 16 words for each bank. A word is written in any
cycle in which the pipeline does not read its bank. A word that has waited
16 cycles forces one issue bubble, which frees the bank when the bubble reaches
the feature read stage. Refill therefore always completes.

The walker raises ``ld_stall`` while either buffer holds 7 or more words,
counting the word that arrives in the same cycle. The register stages between
the loader and the walkers let up to 8 further words arrive after ``ld_stall``
rises, and the word already in the walker's input register makes 16, which is
the buffer's depth.

A slot ready from the top stays pending in the walker until both refill buffers
are empty, and ``ld_stall`` is held high meanwhile. No thread can then read a
feature of the new document before it has been written. The top sends no second
slot ready while one is pending.


Throughput
----------

A forest of 256 trees of mean depth four needs 1,024 steps per document, 256 in
each walker. A walker issues one step per cycle whenever a thread is ready.
With the loop at six cycles, or seven with the reserve register, seven ready
threads keep issue busy. THREADS is 8, so a parity group has four threads and
issues in at most four of every six cycles on its own. Consecutive documents
alternate parity, so in steady state both groups have work and eight threads
keep issue busy. With 16 threads one group could run ahead alone, and a forest
that reads one bank then forced refill bubbles (the thread count record in
runs/ gives 277.7 cycles per document against 255.6 with 8). Four walkers then finish one document per 256 cycles, the required
rate. The limit has no slack. No bubble is allowed at job changes, at document
changes or for refill in steady state.

Refill adds 32 words per document, 16 to each bank. The loader deals documents
to resident slots in turn (document j to slot j mod 16). Consecutive documents
alternate parity, and both groups have work. Round-robin issue over all
ready threads divides the issue cycles about evenly between the groups. Consider a forest
whose splits test only features with bit 2 clear. The even group then reads
only bank 0 and the odd group only bank 1, and each bank is read in about half
of the cycles. Each bank has about 128 free cycles per document for its 16
words, and no word waits long enough to force a bubble. With the bank chosen by
feature bit 2 alone, the same forest keeps bank 0 busy in all cycles and costs
16 bubbles, or 272 cycles, per document.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 50

   * - Unit
     - Module
     - Function
   * - stream receiver
     - ``twe_stream_rx``
     - AXI4-Stream slave. Parses document, nodes and roots packets, checks them
       and holds headers that must wait.
   * - document staging
     - ``twe_doc_stage``
     - 32 document places in two 256x128 memories
   * - loader
     - ``twe_loader``
     - Moves staged documents into resident slots and broadcasts their
       features. Carries node, root and tree count writes to the walkers.
   * - score unit
     - ``twe_score``
     - 256x32 score table indexed by tag. Adds the four partial sums and drives
       the score port in document order.
   * - register port
     - ``twe_regs``
     - Request and acknowledge port on ``cfg_clk``, register file in the
       ``clk`` domain
   * - memory test
     - ``twe_mbist``
     - March C- controller, also instanced in each walker
   * - core reset
     - ``twe_core_reset``
     - Synchronizes and stretches ``rst_n``

Document k is staged in memory k mod 2, in 16 rows of 128 bits, and is
committed only when its packet completes. The stream writes a row on alternate
beats and the loader reads 16 rows per document, which leaves the single port
of each staging memory ample free cycles. The loader takes committed documents
in order. It puts document j into resident slot j mod 16 once that slot is
free, sends its 32 feature words to all four walkers and then signals the slot
ready. A resident slot is freed when the host takes its score.

The score unit keeps an arrival count for each resident slot. The first partial
sum of a document writes its table word and the next three add to it. A tag
that returns after 256 documents, or the unknown contents of the table after
power-up, therefore never reach a score. The four walkers may send partial sums
in the same cycle, and they are queued. A document needs eight table accesses
(one write, three reads and writes, one read for the port), which leaves the
single port almost idle. The unit offers the score of the oldest resident
document once all four sums have arrived.

A 256-bit busy vector marks the tags of committed documents whose scores have
not been taken. The receiver holds ``s_axis_tready`` low on a document header
whose tag is busy. It also holds a nodes or roots header until each document
accepted before it has been walked by all four walkers. This is what idle means
for forest writes. It holds when staging is empty, the loader is idle, each
resident slot has all four partial sums and no walker has work in hand. The
loader then carries the writes to the named walker. Scores of earlier documents
may still wait at the score port, because the score table, not the walkers,
holds them.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14

   * - Clock
     - Port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10.0 ns
   * - ``cfg_clk``
     - ``cfg_clk``
     - 5.0 ns
     - 10.0 ns

The two clocks are asynchronous and neither is divided. They meet only inside
``twe_regs`` and in the reset synchronizers. ``twe_regs`` forwards each request
to the ``clk`` side as a four-phase handshake through two-flop synchronizers
(``twe_sync``), and the address and data are held stable while the forwarded
request is high.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low, synchronized in their own domain, and act synchronously in
all flip-flops. A clock gate is held open while its domain is in reset, and the
registers behind it are reset too.

The core reset is synchronized by two flops and then held for 32 ``clk`` cycles
after ``rst_n`` rises. It is passed into the ``cfg_clk`` domain through a
synchronizer. While it is asserted, the ``cfg_clk`` side completes an open
request itself with ``cfg_ack``, zero read data and no write, and forwards no
new request until the ``clk`` side has left reset with its acknowledge low. The
32 cycles last 32 ns, more than six ``cfg_clk`` periods. The ``cfg_clk`` side
sees the reset within three ``cfg_clk`` edges (15 ns) and drops its forwarded
request, and the ``clk`` side sees the drop within three more ``clk`` edges,
about 18 ns in all. The forwarded request is therefore low before the core
leaves reset, and a write reported as not done cannot take effect afterwards.
The read-data register has no reset, because ``cfg_ack`` qualifies it.

A register port reset alone leaves the core running. The ``cfg_clk`` side drops
its forwarded request, and one ``cfg_clk`` cycle outlasts the time that the
``clk`` side needs to drop its acknowledge. What each reset does at the ports
is given in Walrus-TWE interface, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 1.0 GHz, ``cfg_clk`` at 200 MHz
   * - shift
     - 1
     - 1
     - both at 100 MHz from the tester


Memory test
-----------

A write of 1 to BIST bit 0 starts March C- on all memories of the block at
once. Each walker runs one ``twe_mbist`` on its ten banks, and the top runs
two, one on the staging pair and one on the score table. March C- makes ten
accesses per word, 2,560 cycles for the 256 words of each memory. During the
test the SRAM wrappers take address and data from the controller, dispatch is
stopped, and ``s_axis_tready`` and ``score_valid`` are held low.

The start is accepted only while STATUS.idle is 1, with no document staged,
resident or unreturned and the receiver waiting for a header, not discarding
beats. Otherwise it is refused and ERROR.bist_refused is set. The test
overwrites the node stores, and it therefore clears the tree count of each
walker and STATUS.forest. Documents sent after the test score 0 until a roots
packet loads a forest, and no document waits for the forest. Results are read
from BIST_RESULT.

The fakeram simulation model of the kit ORs a write into the old word. The
project simulates with models that overwrite the word, because the March test
fails on the model of the kit.


Floorplan
---------

A walker is estimated at 3,300 um² of cells. Its ten ``fakeram_256x64`` macros
are 16.72 by 42 um each, 7,022 um² in all. At 54% utilization, counting cells
and macros over the core, the walker needs

   (3,300 + 7,022) / 0.54 = 19,100 um²,

and at 1.4:1 that is sqrt(19,100 * 1.4) = 164 um wide by 117 um tall. The
outline is an estimate until RTL freeze, when it is fixed from the synthesized
area.

The node banks stand in facing pairs along the north and south edges of the
walker, MY beside R0 with their pins toward a common channel. The two rows of
42 um macros leave a band of about 29 um between them, after halos, for the
pipeline. The feature banks form the pair nearest the port edge. Macros are
placed only R0, MY, MX or R180, because their M4 pins on the left edge need
horizontal access. The walker master has its ports and its clock pin on its
west edge, with the clock pin at the south end. Its 141 ports fit on the 117 um
edge at under 1 um pitch.

Four walkers in a 2 by 2 array with 12 um channels take 2 * 164 + 12 = 340 um
by 2 * 117 + 12 = 246 um. The block is a 1.6:1 rectangle, 1.6 * 246 = 394 um
wide, and a band of 394 - 340 = 54 um remains on the west edge. The band holds
all of the logic and macros of the top. The two staging memories (16.72 by
84 um each) stand side by side at its north end, below the stream and score
pins, and the score table (8.36 by 42 um) is placed below them. The macros and
an estimated 2,200 um² of top cells (18,000 cells at the mean cell size of the
walker) fill about 40% of the 13,284 um² of the band.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 30 28 12

   * - Pins
     - Edge
     - Count
   * - ``clk``
     - southwest corner
     - 1
   * - document stream and scores
     - north, at the top of the band
     - 109
   * - register port, resets and test pins
     - west, along the band
     - 120

The walkers are placed R0 in the north row and MX in the south row, which puts
all four walker clock pins at the horizontal channel. The west walkers face the
band and the east walkers face the vertical channel. Signals to the east
walkers run along the horizontal channel and up or down the vertical channel.
The top places a register stage in the vertical channel beside the ports of
each east walker, and registers in the band serve the west walkers. Each walker
port is then one short wire from a register of the top.

Crossings to the east walkers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net between the band and the east column crosses 180 um of the
horizontal channel and up to 126 um of the vertical channel. After global
placement there are 233 such crossings (a net with loads on both sides of
the horizontal channel counts once for each side), among them the walker
ports, ``scan_in`` and ``scan_out`` bits and the test pins. The clock takes
its own trunk along the channel.

.. list-table:: Routing tracks of the channels on M2 to M7, less the supply
   :header-rows: 1
   :widths: 30 16 40 14

   * - Channel
     - Width
     - Tracks
     - Crossings
   * - horizontal, between walkers 0 and 2
     - 11.832 um
     - M2 284, M4 246, M6 163: 693
     - 233
   * - vertical, between the west and east walkers
     - 11.988 um
     - M3 333, M5 237, M7 178: 748
     - 233 at most

Both channels have about three tracks for each crossing, and the rest is
left to the channel's own cells and the clock trunk. Between a walker and the
die edge there is no row, so a net that is routed there gets no repeater
over 180 um. In the first routed top such nets reached 565 ps of slew against
320 ps. The flow therefore puts routing obstructions on M2 to M7 over the
strips between the walkers and the die edge, and plans a repeater chain for
every crossing along the channel path: from the band's exit into the
horizontal channel, along its middle to the vertical channel, and along the
middle of that to the height of the east loads.

The repeater spacing comes from the parasitics that sign-off extracted on the
worst net of that build, 183 um of wire with 40.8 fF and 5.61 kOhm, which is
0.223 fF and 30.7 Ohm per um. That net, behind a BUFx4f, had 565 ps of slew
at SS, about 3.2 times its RC time constant (driver resistance times the net
capacitance plus half the wire's RC). For a BUFx6f (1.09 kOhm at SS) driving
L um of wire into one more BUFx6f (1.1 fF), the time constant is

   1.09 * (0.223 L + 1.1) + 0.5 * 0.0307 * 0.223 * L^2 ps,

which is 35 ps at L = 70 um, for about 110 ps of slew, a third of the limit.
At 100 um it would be 60 ps and about 190 ps. Repeaters therefore stand at
equal steps of at most 70 um, which gives four to five a crossing and a
stage delay of about 50 ps. A crossing shorter than 70 um is left to repair.
The repeaters are BUFx6f in RVT, and repair may resize them but does not
remove them.

The top's scan chains are stitched by location after placement, and join
registers on both sides of the channels. The crossing step therefore runs
again after stitching, on every crossing net that carries no repeater yet
(on `top_route_4`, 112 repeaters on 26 nets). Before the repeaters are
planned, a gate beside an east walker whose loads are all on the band's side
moves to them when that leaves fewer crossings.

.. _top_route_4: ../runs/top_route_4.rst


Clock tree
----------

The clock enters at the southwest corner, where the spine of the chip arrives.
It runs up the band to the root at the west end of the horizontal channel, at
(54, 123) um from the corner, and along the channel to the walker clock pins.
The clock pins of the west walkers lie at the root and those of the east
walkers 176 um east of it. The root is 54 + 123 = 177 um from the corner, and
the farthest walker clock pin is 177 + 176 = 353 um from it.

Branches are balanced to the registers, not to the walker clock pins. The
latency of a walker register includes the internal insertion of the walker. The
registers of the top and the branches to the nearer walkers are therefore
delayed to match the registers of the farthest walker. Skew is limited to 80 ps
among the registers of a walker and to 100 ps across the block.

The insertion delay limit of 595 ps is divided before the walker is hardened.

.. list-table::
   :header-rows: 1
   :widths: 36 18 18 14

   * - Part
     - Distance
     - Estimated
     - Budget
   * - top trunk, corner to the farthest walker clock pin
     - 353 um
     - 280 ps
     - 345 ps
   * - walker tree, clock pin to the farthest register
     - about 270 um
     - 215 ps
     - 250 ps

The estimates take about 0.8 ps per um of buffered clock route at SS, which
matches a hand estimate of 480 to 530 ps from the corner to the farthest
register. In a walker the distance runs from the clock pin at a west corner to
the far east corner, 164 um across and about 110 um up or down. The trunk keeps
the larger margin because its buffers crowd the corner and the band, where the
virus current is densest and the local drop slows them. The tree inside a
walker must stay within 250 ps, and the trunk of the top within 345 ps to each
walker clock pin. Insertion delay is measured after clock tree synthesis from
the clock pin to every clock sink of all levels, the SRAM clock pins included,
and skew over the registers of all levels. On the final top of
`closure_3`_, with sign-off's extraction at SS, the latest sink is an SRAM
clock pin of walker 3 at 558.7 ps, 3.8 ps after the latest register. The
trunk reaches the farthest walker clock pin at 310.3 ps, and a walker's tree
its latest sink, an SRAM clock pin, 248.4 ps after its pin. Skew over the
registers is 48.4 ps in each walker and 97.0 ps across the block.

Each SRAM clock pin of a walker has a leaf buffer of its own, a twin of the
nearest leaf buffer of the register tree, on that leaf's input net and at the
SRAM pin. An SRAM clock pin loads its leaf with 25 fF, the load of about 50
register clock pins, and two of them on a shared leaf arrived up to 77 ps
after the walker's latest register.

The flow builds the top's tree in this order:

1. The tree builder clocks the registers of the top from the clock pin, with
   the walker and SRAM clock pins taken off the net. Clock gates are clustered
   like registers, at most 40 um across. Leaf wires over 50 um then get a
   buffer. On the routed top of `top_route_3`, leaves whose registers spread
   over 80 to 120 um reached 60 to 80 ps of clock slew at TT, and those
   within 50 um at most 41 ps.
2. One buffer at the corner drives both the register branch and the trunk up
   the band. From the root, one buffer drives the west walkers and three
   stages along the channel drive the east walkers.
3. The registers in the vertical channel lie about 190 um east of the band.
   They hang on a tap at the crossing of the channels, which the east branch
   drives, so that the band's tree is not stretched over the channel.
4. Delay buffers bring the west walker clock pins to the east ones.
5. Registers of the top more than 40 ps before the latest one are delayed, in
   up to three rounds of one buffer each. A buffer goes ahead of a leaf whose
   registers are all early, and otherwise one drives at most eight of them
   within 25 um (half perimeter). A BUFx4 has 2.2 ps of slew per fF at TT, so
   eight register clock pins (3.8 fF) and the wire of such a group (about 40
   um, 9 fF) stay near 45 ps against the 60 ps limit.
6. Delay buffers bring the middle of the top's register span, and of the
   channel's, to the middle of the walkers' register span. The walker's span
   is measured over its own registers from its clock pin on its routed
   database, because the Liberty view's clock tree paths include the SRAM
   clock pins.
7. The SRAM clock pins go onto the nearest ungated leaf buffer of the tree
   builder, a BUFx12. They never go onto a delay buffer of step 5, because a
   BUFx4 that also drove an SRAM 54 um away broke the clock slew limit. A
   leaf of 30 registers that took both stage SRAMs still gave 71.6 ps, so the
   timing ECO moves each SRAM clock pin that shares a leaf with registers onto
   a twin of that leaf's buffer on the same input net.
8. A chain of delay buffers at the ``cfg_clk`` pin brings the mean of the
   ``cfg_clk`` registers to that of the ``clk`` registers. The tester runs
   both clocks together in shift mode, where every path between them is timed.

Hold is repaired after the tree against the flow's own estimate, with
placement parasitics, at a margin of 15 ps. On the routed top of
`top_route_2`, ``make top-hold-estimate`` compared that estimate with sign-off
at each endpoint within 50 ps of a hold miss. The estimate read 0.3 ps better
on average, 15.4 ps better at the 99th percentile and 24.1 ps better at worst,
on the acknowledge path from ``clk`` into ``cfg_clk`` that missed by 3.0 ps. A
margin of 25 ps ran the repair out of buffers (RSZ-0060 after 5,423 hold
buffers), so the margin stays at 15 ps and the flow's constraints give the
paths between the two clocks 20 ps more hold uncertainty than sign-off's
modes.

Setup is repaired after the tree and after global routing with a margin of
20 ps. On `top_route_3` the routed database read 38 ps less setup slack than
the global route's estimate, on a path through seven crossing repeaters.

The last misses are repaired by a timing ECO on the routed database. It reads
sign-off's slack tables and extraction of that database, repairs setup and
slew there, puts delay buffers in front of each hold endpoint under 3 ps, and
routes again. On the worst path into each endpoint under its setup target, a
buffer or inverter that stands more than 10 um outside the box of its driver
and its load moves to the middle of the two; the crossing repeaters keep
their places. Hold on a walker pin is aimed 12 ps higher, at 15 ps, since flat
timing of the hierarchy read the link-to-walker paths about 10 ps below the
top's sign-off on the walker's timing model (`closure_2`_). The detailed router takes up every net of the top in a session
of its own, so the ECO runs once, with all of these in one pass.

.. _top_route_2: ../runs/top_route_2.rst
.. _top_route_3: ../runs/top_route_3.rst
.. _closure_2: ../runs/closure_2.rst
.. _closure_3: ../runs/closure_3.rst


Power grid and IR drop
----------------------

The supply enters from bumps at 50 um pitch for each rail, with VDD and VSS
staggered by 25 um. A block of 394 by 246 um holds about 8 by 5 bumps for each
rail. The analysis of the top feeds each rail through the M9 straps under each
bump pad, not at one point per bump.

.. list-table::
   :header-rows: 1
   :widths: 22 34 34

   * - Layers
     - Walker
     - Top
   * - M1, M2
     - followpins
     - followpins
   * - M5 (vertical), M6 (horizontal)
     - straps, denser over the window, rotator and comparators
     - straps in the band and channels
   * - M7 (vertical)
     - straps, which are the supply pins of the walker
     - straps in the band
   * - M8 (horizontal), M9 (vertical)
     - none
     - mesh over the whole block

Signals route up to M6 in a walker and up to M7 at the top.

Static drop must stay within 3% per rail at 1.25 times virus power. Static drop
is linear in current, so the limit is 3 / 1.25 = 2.4% at virus power. The drops
of the two levels add, because the current of a walker crosses the mesh of the
top before it reaches the walker pins. The budget is divided as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14

   * - Level
     - Path
     - Drop at virus power
   * - walker
     - M7 supply pins to the cells of the walker
     - 0.6%
   * - top
     - bumps to the walker pins and the cells of the top
     - 1.8%

The top takes the larger share because the current of the whole block crosses
its M8 and M9 mesh, while a walker carries only its own current over short
distances. Two spots need attention in the virus run. The clock trunk and root
buffers sit in the southwest band where current is already dense, and in each
walker the window, rotator and comparators toggle in each cycle beside macros
that block the lower straps. Hot spots are cleared by added straps and vias and
by spreading clock buffers, and the IR maps from before and after are kept.

A hot spot is found on the drop map of one rail of one level, from the virus
run. The map is averaged over square windows of 5 by 5 um laid from the die
origin, over the points of the sign-off voltage table in each window. A hot
spot is a window whose mean drop is the highest among the windows within 20
um of it and is above half of the level's share: 0.3% of the supply (1.89 mV)
in a walker and 0.9% (5.67 mV) at the top. The top's table holds one point
for each walker's supply pins, where the walker's current enters the top's
mesh, so those points are hot spots of the top when they pass the bar.
``make ir-hotspots`` lists them, and with a second set of tables gives each
one's drop before and after a change.

The top's mesh is completed by a supply ECO on the routed top (``make
top-ir``), ahead of the timing ECO. The grid's M8 straps of 1.6 um stand every
10 um for each rail, VSS from 1.74 um and VDD from 6.74 um, and leave gaps of
3.4 um. Each gap gets a strap of 1.36 um in its middle, VDD at 4.36 um and VSS
at 9.36 um in each 10 um, with vias down to the M7 straps and the walkers' M7
pins and up to M9. Each bump column has three M9 straps of 2 um, 5 um apart,
so that the groups of the two rails leave 13 um between them. Each 13 um gap
takes four straps of 1.96 um: the outer two, of the rail on their side, over
the whole die, and the inner two over the walkers only, both VDD, since VDD
drops further than VSS at the walkers' supply points. Over the walkers, each
3 um gap inside a group takes a strap of 0.96 um. Every new strap keeps 1 um
from its neighbours, as the kit's rules M8.S.8 and M9.S.8 want for metal over
1 um long (``make strap-spacing`` measures them, since sign-off does not judge
those two rules). Each via is the grid's own kind with as many cuts as its
crossing holds. M8 and M9 take at most 2 um of width, so straps are added
beside the old ones rather than widened. No signal runs on M8 or M9, so the
ECO moves no cell and no signal wire, but the added metal couples to the M7
wires below it. The timing ECO then reads sign-off's timing of the top with
this metal in place and repairs setup wherever sign-off has less than 20 ps,
above the +18.7 ps that the top had without it.

Power is analysed at SS with the activity of the virus run. Each macro draws
1.2 mW when accessed and 0.05 mW idle. The fakeram views of the kit state
1.345 pJ on each clock edge whatever the access, about 2.8 mW a macro with
their leakage, which does not match. The power and IR runs therefore read a
run-time copy of each fakeram view with its internal power removed and its
leakage set to 0.05 mW, and add 1.15 mW for each macro that the virus run
accesses, which is all of them. The 43 macros then draw 51.6 mW, 12 mW in each
walker. The cells of a walker are estimated at 5 to 20 mW.


Test structures
---------------

All flip-flops are muxed-D scan flops with a synchronous reset. Each walker has
four scan chains and the top has four more, twenty in all, with twenty scan
inputs and twenty scan outputs. Chains are stitched after placement. A DLLx1
lockup latch is placed wherever a chain passes from one clock domain to the
other, which happens only at the top, since a walker has one clock. Clock gates
are ICGx1 cells behind the wrapper ``twe_clock_gate``, whose test enable is
driven by ``test_mode``. Gated registers therefore shift in scan mode. Chain
order is given in Walrus-TWE interface, section "Test pins".


Timing budgets
--------------

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and
hold is also checked at FF. The core clock period is 1,000 ps, with 30 ps of
setup uncertainty and 10 ps of hold uncertainty, which leaves 970 ps for a
register-to-register path. SLVT cells may be at most 25% of the cells.

The fakeram views are typical only. The macros carry a 10% derate, and any
figure that rests on them is an estimate. Clock to output is 218 ps, 240 ps
derated, and setup and hold are 50 ps.

.. list-table:: Walker stage delays (hand estimates)
   :header-rows: 1
   :widths: 24 46 12

   * - Path
     - Contents
     - Estimated
   * - node bank to window
     - macro clock to output, about 45 um to the window register, setup
     - 350 ps
   * - rotate to feature address
     - window register, 8-to-1 selection of the feature field, bank select and
       row, wire to the feature banks, macro setup
     - 500 ps
   * - child
     - masked popcount of 16 bitmap bits, stride times popcount, 11-bit add
       with base or leaf score select, context write
     - 850 ps

The child stage has the least margin, 120 ps of 970. These figures must be
confirmed by placed timing. If the node bank to window path fails because the
banks lie too far from the rotator, the reserve register of the walk loop is
used.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 24 30 14 14 14

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Left inside
   * - document stream
     - ``s_axis_*``
     - 450 ps
     - 450 ps
     - 520 ps
   * - scores
     - ``score_*``
     - 500 ps
     - 550 ps
     - 470 ps in, 420 ps out
   * - register port
     - ``cfg_*``
     - 2.0 ns
     - 2.0 ns
     - 2.97 ns
   * - walker ports
     - ``ld_*``, ``doc_*``, ``ps_*``, ``ctl_*``, ``bist_*``, ``rst_n``
     - 400 ps
     - 400 ps
     - 570 ps

Each top-level port is registered at its first or last flip-flop, and the
inside share covers one wire and one flip-flop. The requirements give no budget
for the test pins. They get 3.0 ns in shift, 30% of the 10 ns shift period, at
the top and at each walker.

A walker port faces a register of the top placed beside it, in the band or in
the vertical channel. The outside part of the path is that register's clock to
output or setup time, up to about 12 um of wire and a buffer, and the skew
between the two levels, which may reach 100 ps. It is estimated at about 250 ps
and is given 400 ps, 40% of the period. The walker keeps the other 60%, which
is 570 ps after the uncertainty. The walker registers each port beside its pin.
Both sides keep a margin, and neither level depends on the detail of the other
to close timing.


Verification
------------

The specification and the reference model come before the RTL. The testbench
``twe_tb`` is self-checking and is written from this specification and
Walrus-TWE interface, independently of the RTL. It drives ``twe_top`` as the
instance ``dut`` and tests the walkers where they stand. Each run reads its
stream and expected scores from ``tests/cases/``, which the reference model
writes, compares the scores taken in order, and ends with BENCH PASS or BENCH
FAIL.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 66

   * - Run
     - What it shows
   * - workload
     - 256 trees of depths two to six, four on average in each quarter,
       streamed without gaps. Prints ``FIGURE cycles_per_document`` in steady
       state, which must be at most 256, and gives the sustained activity for
       power.
   * - virus
     - All walkers step on toggling features while the loader refills. The run
       gives the activity for power and IR and must draw more cell power than
       the workload run.
   * - mbist
     - A start while busy is refused. A test then holds the ports, passes, and
       clears the forest. The next documents score 0, and those after a reload
       score correctly. A header offered during the test waits.
   * - reset_core
     - Core resets in mid-traffic, at each phase of a register handshake and as
       a short pulse. Requests during reset are acknowledged with zero data and
       no write, and a stream beat and a register request in the first cycle
       after the reset complete correctly.
   * - reset_cfg
     - Register port resets at each handshake phase while documents stream.
       Scores and register values are kept, and an access in the first
       ``cfg_clk`` cycle after the reset completes.
   * - forests
     - Forests of one, two, three and five trees streamed back to back. Some
       walkers have no trees, and forest writes wait for the documents before
       them.
   * - tags
     - 300 documents with tags reused from a pool of 24, random ``score_ready``
       gaps and one long stall.
   * - bank0
     - All splits test features with bit 2 clear. Prints ``FIGURE
       bank0_cycles_per_document``.
   * - binary64
     - 64 full binary trees of depth four in each walker, 1,472 slots.
   * - stream
     - Malformed, truncated and overlong packets with gaps in
       ``s_axis_tvalid``. Checks the error flags and their clearing.
   * - loop
     - One thread in each parity group and deep trees. Prints ``FIGURE
       loop_cycles``, the walk loop in cycles, which must be at most 7.
   * - regs
     - The register map, reset values, write-one-to-clear and the SCORES count.

The project's own scripts cover what the sign-off command does not measure.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 26 54

   * - Check
     - What it measures
   * - scan shift
     - A simulation that shifts a pattern through each chain of the netlist
   * - reset unknowns
     - A four-state simulation (Icarus) in which no control output is unknown
       after reset
   * - flat timing
     - The top with the netlists and parasitics of the walkers, across the
       hierarchy
   * - clock insertion and skew
     - Insertion delay from the clock pin to every clock sink of all levels,
       SRAM clock pins included, and skew over the registers, against the
       budgets in `Clock tree`_ (``make clock-tree``, in ``make signoff``)
   * - SLVT share
     - The share of SLVT cells at each level
   * - floorplan and scan
     - For the walker, utilization, outline, keep-outs, pin sides, bank
       placement, macro orientation and routing layers, in CI at global
       placement (``make ci-walker``), and with the scan chains on its placed
       database in ``make signoff`` (``make check-floorplan``). For the top,
       the 1.6:1 outline, both channels at most 12 um, the pin edges by
       interface, the clock pin at the southwest corner, the orientation,
       fixing and keep-outs of its SRAMs and walkers, and signal pins and
       routed wires up to M7, on the final top in ``make signoff`` (``make
       check-floorplan-top``). CI holds the top's settings and pin script to
       the same targets (``make check-floorplan-top-settings``).
   * - virus power
     - Cell power of the virus run against the workload run

The sign-off levels are ``twe_walker`` and ``twe_top``, configured in
``signoff/twe_walker.toml`` and ``signoff/twe_top.toml`` with their limits in
``signoff/twe_walker.limits.toml`` and ``signoff/twe_top.limits.toml``. The
walker is hardened once and its views serve all four instances. It is therefore
signed off before the top. CI runs ``signoff run --only lock,design,bench`` and
``signoff run --early`` on each level, and the flow through global placement of
the walker. ``make signoff`` rebuilds both levels from a clean checkout and
runs the command and the project's checks. The design is signed off when one
such run gives SIGNOFF PASS at both levels and the checks pass.

The figures in this specification are limits, budgets or estimates. Measured
figures are recorded in the runs table, each with the run that made it; the
few given here name their run.
