Walrus-TWE interface
====================

Walrus-TWE has one clock domain for the engine (``clk``) and one for the
register port (``cfg_clk``). Documents and forests arrive on a 64-bit
AXI4-Stream, scores leave on a valid/ready port in document order, and the
register port is a four-phase request/acknowledge handshake. This page gives
what you see at the ports of ``twe_top`` and of each ``twe_walker`` partition.
Numbers are decimal unless written with ``0x``.

Top-level ports
---------------

======================= ====== ======= ==========================================
Port                    Dir    Clock   Function
======================= ====== ======= ==========================================
``clk``                 in             core clock, 1.0 GHz
``rst_n``               in     clk     core reset, active low
``s_axis_tdata[63:0]``    in     clk     stream data
``s_axis_tvalid``       in     clk     stream valid
``s_axis_tready``       out    clk     stream ready
``s_axis_tlast``        in     clk     last beat of a packet
``score_valid``         out    clk     a score is offered
``score_ready``         in     clk     the host takes the score
``score_tag[7:0]``      out    clk     tag of the scored document
``score_value[31:0]``   out    clk     score, two's complement
``cfg_clk``             in             register port clock, 200 MHz
``cfg_rst_n``           in     cfg_clk register port reset, active low
``cfg_req``             in     cfg_clk request
``cfg_ack``             out    cfg_clk acknowledge
``cfg_we``              in     cfg_clk 1 for a write, 0 for a read
``cfg_addr[7:0]``       in     cfg_clk register word address
``cfg_wdata[31:0]``     in     cfg_clk write data
``cfg_rdata[31:0]``     out    cfg_clk read data, valid while ``cfg_ack`` is high
``test_mode``           in             0 in functional mode, 1 in scan shift
``scan_en``             in             0 in functional mode, 1 in scan shift
``scan_in[19:0]``       in             scan chain inputs
``scan_out[19:0]``      out            scan chain outputs
======================= ====== ======= ==========================================

Both resets are sampled synchronously. ``rst_n`` must be low for at least
four ``clk`` cycles and ``cfg_rst_n`` for at least four ``cfg_clk`` cycles,
with the clock running. Scan ports are tied low in the RTL and are stitched
after placement. ``test_mode`` and ``scan_en`` must be 0 in functional mode.

Document stream
---------------

The stream carries three kinds of packet. Every packet starts with a header
beat whose bits 63:60 give its type. ``s_axis_tlast`` is set on the last beat
of each packet. A beat is transferred in a cycle in which ``s_axis_tvalid``
and ``s_axis_tready`` are both high.

==== ========= ============================ ====================================
Type Packet    Header fields                Payload
==== ========= ============================ ====================================
1    document  tag in 7:0                   32 beats of features
2    nodes     walker in 49:48, start slot  one beat for each node slot
               in 42:32, count in 11:0
3    roots     walker in 49:48, tree count  one beat for every four roots
               in 6:0
==== ========= ============================ ====================================

Header bits that no field names should be zero and are ignored.

Document packet
  Payload beat k (0 to 31) carries features 4k to 4k+3, feature 4k+i in bits
  16i+15:16i. Features are unsigned 16-bit values. The packet is 33 beats long.
  The document is scored with the forest that is loaded when its header is
  accepted, and its score leaves with the header's tag.

Nodes packet
  Payload beat k is written to node slot (start + k) mod 2048 of the named
  walker. A count of 0 is a header alone. The count may not exceed 2048.

Roots packet
  Root k (0 to count-1) is in payload beat k div 4, bits 16i+10:16i with
  i = k mod 4. The packet has ceil(count/4) payload beats. When it ends, the
  named walker's tree count is set to ``count`` (0 to 64) and its roots to
  the values given. The first roots packet after a reset or a memory test sets
  STATUS.forest.

Node slots
  Node slots hold the records of the forest in the format of Walrus-TWE
  specification, section "Node store". Slot addresses, the eight-slot window
  and child addresses all wrap from slot 2047 to slot 0. The walker reads only
  what the header names, so unused threshold lanes, the spare half of a leaf
  slot and padding slots may hold any value. Root lanes at or above the count
  in the last beat of a roots packet are ignored, as are bits 15:11 of every
  root lane.

Tag reuse
  A document header whose tag belongs to a document that was accepted and
  whose score has not yet been taken is held: ``s_axis_tready`` stays low on
  that header until the older score has been taken. Tags may therefore be
  reused freely, and a score is never mixed with another document's.

Forest writes
  A nodes or roots header is held (``s_axis_tready`` low) until every document
  accepted before it has been walked by all four walkers. Scores of those
  documents may still be waiting at the score port. Forest writes therefore
  never change the score of a document sent before them, and every document
  sent after them is scored with the new forest.

Malformed packets
  A header with an unknown type, a roots count above 64 or a nodes count above
  2048 sets ERROR.header, and the packet is discarded up to and including
  its ``s_axis_tlast`` beat.

  A packet whose ``s_axis_tlast`` comes before its length sets
  ERROR.truncated. A truncated document is discarded: it gets no score and
  its tag is not held. A truncated nodes packet keeps the slots already
  written. A truncated roots packet keeps the root entries already written
  but leaves the tree count and STATUS.forest unchanged. The beat that
  carries ``s_axis_tlast`` is written too.

  A packet that has no ``s_axis_tlast`` on its last beat sets ERROR.overlong.
  It takes effect as if it had ended there, and the beats after it are
  discarded up to and including the next ``s_axis_tlast`` beat.

Flow control
  ``s_axis_tready`` is low while the core is in reset, during a memory test,
  while the 32 staging places are full, and on held headers as above.

Score port
----------

``score_valid`` rises when the oldest accepted document that has not been
returned has its score. ``score_tag`` and ``score_value`` are stable while
``score_valid`` is high, and the score is taken in a cycle in which
``score_valid`` and ``score_ready`` are both high. Scores leave in the order
in which their document headers were accepted. Discarded documents have no
place in that order.

The score is the two's complement sum, modulo 2^32, of the leaf score that
each tree of the forest gives the document. A forest with no trees gives 0.

The engine holds 16 resident documents and 32 staged ones. While
``score_ready`` is low the engine fills both, then holds ``s_axis_tready``
low. Nothing is lost.

Register port
-------------

A transfer is a four-phase handshake. You raise ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable. The engine performs the
access and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while
``cfg_ack`` is high. You then lower ``cfg_req``, and the engine lowers
``cfg_ack``. You may raise the next request once ``cfg_ack`` is low. Keep
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable while ``cfg_req`` is high.

An access takes about six, and at most eight, ``cfg_clk`` cycles from
request to acknowledge.
Unmapped addresses read as 0 and ignore writes. Every writable field lies in
bits 3:0, and writes ignore ``cfg_wdata[31:4]``.

===== ============ ====== ===========================================================
Addr  Name         Access Function
===== ============ ====== ===========================================================
0x00  ID           RO     0x54574531
0x01  STATUS       RO     engine state, below
0x02  ERROR        W1C    sticky error flags, below
0x03  THREADS      RW     bits 3:0, active thread contexts in each parity group of
                          every walker; 0, or any value of at least THREADS/2
                          of the walker (4), selects all of them
0x04  BIST         W      writing 1 to bit 0 starts the memory test; reads 0
0x05  BIST_RESULT  RO     memory test result, below
0x06  SCORES       RO     number of scores taken since the core reset, modulo 2^32
===== ============ ====== ===========================================================

Every register resets to 0 except ID. The registers are in the ``clk``
domain, so a core reset clears them and a register port reset does not.

A read returns the registers as they stand in one ``clk`` cycle between the
rise of ``cfg_req`` and the rise of ``cfg_ack``. A port event reaches STATUS,
ERROR and SCORES within 10 ``clk`` cycles of the beat or transfer that causes
it, which for ERROR.overlong is the packet's last beat.

STATUS

=== =========== ==============================================================
Bit Name        Meaning
=== =========== ==============================================================
0   idle        no document staged, resident or waiting at the score port,
                the receiver waiting for a header, not discarding beats, and
                no memory test running
1   forest      a roots packet has set a tree count since the last reset or
                memory test
2   bist_busy   a memory test is running
=== =========== ==============================================================

ERROR (write 1 to a bit to clear it)

=== =============== ==========================================================
Bit Name            Set when
=== =============== ==========================================================
0   header          a header was malformed
1   truncated       a packet ended early
2   overlong        a packet did not end at its length
3   bist_refused    a memory test was started while STATUS.idle was 0
=== =============== ==========================================================

BIST_RESULT

===== ========= ==============================================================
Bits  Name      Meaning
===== ========= ==============================================================
0     done      the last memory test has finished
1     fail      the last memory test found a fault in some memory
6:2   unit_fail a fault was found at the top (bit 2) or in walker 0 to 3
                (bits 3 to 6)
===== ========= ==============================================================

A new start clears BIST_RESULT.

Memory test
-----------

A write of 1 to BIST bit 0 starts March C- on every memory of the block: the
two staging memories and the score table at the top, and the ten node and
feature banks in each walker. It is accepted only while STATUS.idle is 1.
Otherwise it is refused and ERROR.bist_refused is set. Note that a start is
refused while the receiver discards beats up to an ``s_axis_tlast``.

During the test ``s_axis_tready`` and ``score_valid`` are low. The test takes
fewer than 6,000 ``clk`` cycles. It overwrites every memory, so when it ends
every walker's tree count is 0 and STATUS.forest is 0. Documents sent after
the test and before a new roots packet are scored with an empty forest and
get a score of 0. A document offered during the test waits at the stream port
and is scored after the test ends.

Resets
------

The core reset
  ``rst_n`` is synchronized to ``clk`` and held inside the engine for 32
  ``clk`` cycles after ``rst_n`` rises. During that time ``s_axis_tready``
  and ``score_valid`` are low. Every staged, resident and unreturned
  document is lost, the tag hold is cleared, every walker's tree count is 0,
  every register of the ``clk`` domain returns to its reset value, and a
  packet cut by the reset is lost. The next beat after the reset is taken as
  a header. Node slot contents are undefined after a core reset, so you must
  load the forest again.

  While the core is in reset, the register port answers every request itself:
  it raises ``cfg_ack`` with ``cfg_rdata`` at 0 and performs no write. This
  includes a request that was open when the reset began. A write that had
  already been acknowledged by the core before the reset stays done. The
  register port forwards requests again once the core has left reset.

The register port reset
  ``cfg_rst_n`` is synchronized to ``cfg_clk``. From the third ``cfg_clk``
  edge after ``cfg_rst_n`` falls, ``cfg_ack`` is low and requests are
  ignored. The core keeps running and its registers keep their values. A
  request open when the reset began may or may not have been performed. A
  request still high when the reset ends is performed after it. After the
  reset, the port accepts a request once the core's side of the handshake has
  returned to idle.

Test pins
---------

In scan shift, ``test_mode`` and ``scan_en`` are 1, and ``clk`` and
``cfg_clk`` run at 100 MHz. Chains 0 to 15 run through walkers 0 to 3, four
each, and chains 16 to 19 through the top. A chain that passes from one
clock domain to the other has a lockup latch there.

Walker partition ports
----------------------

``twe_walker`` is instantiated four times, as ``u_walker0`` to
``u_walker3``. Its parameter ``THREADS`` is the number of thread contexts
and must be even. Threads 0 to THREADS/2-1 take jobs of even document slots
and the rest take jobs of odd slots. All ports are in the ``clk`` domain.

===================== ====== ==================================================
Port                  Dir    Function
===================== ====== ==================================================
``clk``               in     core clock
``rst_n``             in     synchronous reset, active low, at least four cycles
``ld_valid``          in     a load word is offered and taken
``ld_op[1:0]``        in     0 feature word, 1 node slot, 2 root, 3 tree count
``ld_addr[10:0]``     in     address, by operation
``ld_data[63:0]``     in     data, by operation
``ld_stall``          out    stop sending feature words
``doc_valid``         in     a document slot is ready
``doc_slot[3:0]``     in     the slot
``ps_valid``          out    a partial sum is sent
``ps_slot[3:0]``      out    its document slot
``ps_value[31:0]``    out    the walker's partial sum for the slot
``ctl_threads[3:0]``  in     active thread contexts in each parity group; 0, or
                             any value of at least THREADS/2, selects all of them
``ctl_busy``          out    the walker has work in hand
``bist_start``        in     one-cycle pulse that starts the memory test
``bist_done``         out    the memory test has finished
``bist_fail``         out    the memory test found a fault
``test_mode``         in     test mode
``scan_en``           in     scan enable
``scan_in[3:0]``      in     scan chain inputs
``scan_out[3:0]``     out    scan chain outputs
===================== ====== ==================================================

Load operations

== ============ ============================ ==================================
op Operation    ``ld_addr``                  ``ld_data``
== ============ ============================ ==================================
0  feature word slot in 8:5, word in 4:0     features 4w to 4w+3, lane i in
                                             bits 16i+15:16i
1  node slot    slot address 10:0            the node slot
2  root         tree index in 5:0            root slot address in 10:0
3  tree count   unused                       tree count in 6:0, 0 to 64
== ============ ============================ ==================================

Other bits of ``ld_addr`` and ``ld_data`` are ignored. A word is taken in
every cycle in which ``ld_valid`` is high. Operations 1 to 3 are sent only
while ``ctl_busy`` is low, that is, while no slot ready is pending or
unfinished. At the walker's pins, ``ctl_busy`` is high from the second cycle
after a feature word and from the third cycle after a ``doc_valid`` cycle.
Feature word w of slot s goes to feature bank (w mod 2) XOR (s mod 2) at row
s * 16 + w div 2, and waits in that bank's refill buffer until the bank is
free. ``ld_stall`` is high while either refill buffer holds 7 or more words or
while a slot ready is pending. The walker takes up to 8 more words after it
raises ``ld_stall``, so the top may have words in flight.

``doc_valid`` is sent at least one cycle after the last feature word of the
slot, and only once the walker's previous partial sum for that slot has been
sent. The ready is pending until both refill buffers are empty, so no thread
can read a feature of the slot before it is written. The top sends no second
slot ready while one is pending. ``ld_stall`` is high from the second cycle
after a ``doc_valid`` cycle. A slot ready may share a cycle with a feature word
of another slot.

When a slot's ready takes effect, the walker walks every tree of its forest
for the slot, and then sends ``ps_valid`` for one cycle with the sum of the
leaf scores. With a tree count of 0 it sends a zero sum at once. Slots may
finish in any order, and the top accepts a partial sum in every cycle.

``ctl_busy`` is high while a slot is ready and not finished, a ready is
pending, a thread is active or a refill buffer holds a word.

``bist_start`` is pulsed only while ``ctl_busy`` is low. It sets the tree
count to 0, clears ``bist_done`` and ``bist_fail``, and runs March C- on the
ten banks. ``bist_done`` rises when it ends and stays high, with
``bist_fail``, until the next start or reset.

The top may place up to two register stages on each of these signals, the
same number on every signal of one direction.
