Tomura-QM interface
===================

Tomura-QM admits or drops every packet on its first cell, keeps 64 queues
as linked lists over 8,192 shared cells, hands the buffer block a cell
pointer for every cell that it stores, and returns one queued cell for every
dequeue request. This document gives what you see at the ports and in the
configuration registers. It is written so that a testbench can be built from
it alone.

Conventions
-----------

Every port except the ring ports belongs to ``clk``. An edge is a rising edge
of the port's clock. A transfer takes place at an edge at which both valid
and ready are high (valid alone where the port has no ready). Cycle numbers
count edges of ``clk``, and a latency of *n* means that a transfer sampled at
edge *e* gives its result in the output register sampled at edge *e* + *n*.

A cell pointer is 13 bits. Bits 12 and 11 select the bank, and bits 10 to 0
the row. A queue number is 6 bits, port times ``CLASSES`` plus class, with
``CLASSES`` = 8 (64 queues) in every revision. A slice built with
``CLASSES`` = 6 has 48 queues: queue numbers 48 to 63 must not be sent,
``qstat_nonempty`` has 48 bits, and *V* sums 48 queues. A cell holds 1 to 256
bytes. A packet holds at most 64 cells (16,383 bytes) and has exactly
ceil(bytes / 256) cells.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 865 MHz (900 MHz in the stepping)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 450 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - test mode; 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - scan chain inputs; chains 0 to 7 in ``clk``, chain 8 in ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - scan chain outputs; 0 in the RTL, connected when the chains are stitched
   * - ``enq_valid``
     - in
     - 1
     - a cell descriptor is offered
   * - ``enq_ready``
     - out
     - 1
     - the slice takes a descriptor at this edge
   * - ``enq_queue``
     - in
     - 6
     - destination queue, read on a first cell
   * - ``enq_first``
     - in
     - 1
     - first cell of a packet
   * - ``enq_last``
     - in
     - 1
     - last cell of a packet
   * - ``enq_cell_bytes``
     - in
     - 9
     - bytes in this cell, 1 to 256
   * - ``enq_pkt_bytes``
     - in
     - 14
     - bytes in the packet, 1 to 16,383, read on a first cell
   * - ``enq_ecn``
     - in
     - 1
     - the packet is ECN capable, read on a first cell
   * - ``enq_flow``
     - in
     - 32
     - flow signature, read on a first cell
   * - ``ptr_valid``
     - out
     - 1
     - a response for one descriptor
   * - ``ptr_cell``
     - out
     - 13
     - cell pointer at which the buffer block stores the cell; 0 when discarded
   * - ``ptr_discard``
     - out
     - 1
     - the buffer block discards the cell
   * - ``deq_valid``
     - in
     - 1
     - a dequeue request is offered
   * - ``deq_ready``
     - out
     - 1
     - the slice takes a request at this edge
   * - ``deq_queue``
     - in
     - 6
     - queue to dequeue from
   * - ``cell_valid``
     - out
     - 1
     - a response for one dequeue request
   * - ``cell_none``
     - out
     - 1
     - the queue was empty; the fields below are 0 except ``cell_queue``
   * - ``cell_ptr``
     - out
     - 13
     - pointer of the dequeued cell
   * - ``cell_bytes``
     - out
     - 9
     - bytes in the cell
   * - ``cell_first``, ``cell_last``
     - out
     - 1, 1
     - packet boundaries of the cell
   * - ``cell_ce``
     - out
     - 1
     - the egress sets CE in the cell's packet
   * - ``cell_queue``
     - out
     - 6
     - queue of the request
   * - ``rel_ready``
     - out
     - 1
     - the slice takes releases at this edge
   * - ``rel_egress_valid``, ``rel_egress_ptr``
     - in
     - 1, 13
     - release lane of the egress, one pointer an edge
   * - ``rel_mirror_valid``, ``rel_mirror_ptr``
     - in
     - 1, 13
     - release lane of the mirror side, one pointer an edge
   * - ``drop_valid``
     - out
     - 1
     - a dropped packet is reported; no ready
   * - ``drop_ptr``
     - out
     - 13
     - pointer of the packet's kept first cell
   * - ``drop_queue``
     - out
     - 6
     - queue of the packet
   * - ``drop_bytes``
     - out
     - 14
     - bytes in the packet
   * - ``drop_reason``
     - out
     - 1
     - 0 for the queue's threshold, 1 for buffer exhaustion
   * - ``qstat_nonempty``
     - out
     - 8 x ``CLASSES``
     - one bit a queue, set while the queue holds a cell
   * - ``ring_in_valid``, ``ring_in_header``, ``ring_in_data``
     - in
     - 1, 1, 32
     - configuration ring, from the previous slice, in ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_header``, ``ring_out_data``
     - out
     - 1, 1, 32
     - configuration ring, to the next slice, in ``ring_clk``

Every output but ``scan_out`` comes from a register, gated by the
synchronized reset of its domain. The timing budgets of these ports are given
in the plan.

Enqueue
-------

The buffer block sends the cells of one packet in order, with no cell of
another packet between them. ``enq_queue``, ``enq_pkt_bytes``, ``enq_ecn``
and ``enq_flow`` are read only on a first cell. A descriptor with
``enq_first`` = 0 that arrives outside a packet is discarded.

The slice gives one response on the ``ptr_`` port for every descriptor that
it takes, exactly 5 cycles after the descriptor and in descriptor order.

.. list-table::
   :header-rows: 1

   * - Cell
     - ``ptr_discard``
     - ``ptr_cell``
     - Other outputs
   * - admitted packet, cell that finds a free pointer
     - 0
     - new pointer
     - the cell is appended to its queue
   * - admitted packet, cell that finds no free pointer (see Admission)
     - 1
     - 0
     - counted at 0x021A
   * - dropped packet, first cell, reported
     - 0
     - new pointer
     - ``drop_valid`` = 1 in the same cycle, with ``drop_ptr`` = ``ptr_cell``
   * - dropped packet, first cell, not reported
     - 1
     - 0
     - counted as an unreported drop
   * - dropped packet, other cells
     - 1
     - 0
     -

A pointer that the slice gives out is not given out again until it has been
released on a ``rel_`` lane.

``enq_ready`` is low while the core is in reset or initializing, and for one
cycle when a ring counter read has waited 32 cycles for a free counter cycle
(see Counters). It does not depend on ``enq_valid``.

Admission
~~~~~~~~~

The decision is taken on the first cell and binds every cell of the packet.
For a first cell sampled at edge *e* for queue *q*, with *n* = ceil(bytes /
256) cells:

* *L* is the length of *q*: the cells stored in *q* from descriptors
  sampled before edge *e*, less the cells dequeued from *q* by requests
  sampled at or before edge *e* - 1. This is exact, including the cells of
  the packet that ended at edge *e* - 1.
* *F* is the number of free pointers that can be allocated. It counts an
  allocation from edge *t* + 5, where *t* is the edge that sampled the
  descriptor, and a release from edge *t* + 3, where *t* is the edge that
  sampled the release, so it lags allocations by 4 cycles and releases by 2.
  Each allocation and each release enters *F* on its own edge, so *F*, and
  register 0x0217 that reads it, need not equal the free pointers of any one
  moment.
* *P* is the mirror pool's size and *M* the number of kept first cells not yet
  released on the mirror lane. *M* may be taken at any edge from *e* - 4 to
  *e* + 2, because the report is decided two cycles after the first cell.
* *R* is the reserve of *q*, and *r* = max(0, *R* - *L*) is what is left of
  it. *x* = max(0, *n* - *r*) is the number of the packet's cells beyond it.
* *V* is the unfilled reserves, the sum over all queues of max(0,
  *R*\ :sub:`q` - *L*\ :sub:`q`). It follows every append, dequeue, reserve
  write and queue loss, and lags them by 6, 3, 2 and 5 cycles: an append
  counts from edge *t* + 7 after its descriptor, a dequeue from *t* + 4 after
  its request, a reserve write from *t* + 3 after the settings register loads,
  and a queue loss from *t* + 6 after the request that read the bad word.
* The free shared cells are *U* = max(0, *F* - *V* - max(0, *P* - *M*)), the
  free pointers less those held back for unfilled reserves and for the mirror
  pool's unused places. Kept first cells beyond a lowered pool size hold
  pointers of their own and hold none back. Revisions before
  ``tomura_qm_900_eco2`` take *P* - *M* with its sign, so there such cells
  add to *U*.
* alpha is 2 to the power (code - 3), for the queue's alpha code 0 to 6.
  alpha times *U* is rounded down.

The packet is dropped for exhaustion when *x* > 0 and *U* < *x* + 8.
Otherwise it is dropped at the
threshold when *L* > *R* and *L* - *R* >= alpha * *U*. Otherwise it is
admitted. A packet that fits into what is left of its queue's reserve (*x* =
0) is never dropped for exhaustion. An admitted packet with ``enq_ecn`` = 1
is marked when *L* > *T*, where *T* is the queue's ECN step threshold, and
then every cell of it leaves with ``cell_ce`` = 1.

The reserves, alpha codes and step thresholds are those in force at edge
*e*. Because *F* and *V* lag, a packet that arrives within 4 cycles of
another packet's allocations or of releases, or within 8 cycles of appends,
dequeues or a reserve write, can be decided on either count. A testbench must accept either outcome in
that window.

The exhaustion test keeps the free pointers at or above *V* + max(0, *P* - *M*), so
every queue can always fill its reserve, every cell of an admitted packet gets
a pointer, and the mirror pool always has its cells. The margin of 8 covers
what the lags can leave out of *U*: up to four allocations beyond a reserve
that *F* has not counted yet and up to three dequeues below a reserve that *V*
has not counted yet, seven cells in all. An append within a reserve lowers
*F* two edges before *V*, releases only raise *U*, and the *F* and *M* parts
of a kept first cell or a mirror release arrive at one edge. A ring write that raises
a reserve or the pool size, or a double-bit error in a free-list word or in a
link word, can leave fewer free pointers than that until cells leave. The
link word's error empties its queue, whose reserve then counts as unfilled
again, while the lost cells' pointers stay out of the free lists. In that time a cell of
an admitted packet that finds no free pointer is answered with
``ptr_discard`` = 1 and ``ptr_cell`` = 0 and is not stored. It gets no drop
report, and the other cells of its packet stay admitted, so a later cell is
stored if a pointer has come free by then. The stored cells keep their own
``cell_first`` and ``cell_last``, so a packet that lost its first cell leaves
its queue with no cell marked first. Counter word 1 is updated only by a
stored last cell, so a packet whose last cell finds no pointer changes
neither the marked packets nor the depth watermark. A packet's peak starts at
its first stored cell, so a packet whose first cell finds no pointer updates
the watermark with the peak of its stored cells alone. Revisions before
``tomura_qm_900_eco2`` start the peak only on a stored first cell, so there
such a packet continues the peak that the slice kept from the packets before
it, of any queue, and its watermark update may take that larger value.

At the ``ptr_`` port a first cell answered this way looks like an unreported
drop. You tell the two apart by the counters. The packet was admitted, so it
adds nothing to counter word 0 or to the unreported drops at 0x0216.
Instead, register 0x021A (revision ``tomura_qm_900_eco1`` on) counts every
cell of an admitted packet that is answered with ``ptr_discard`` = 1, first
cell or not. The count moves one edge before the cell's ``ptr_`` response, so
for a cell sampled at edge *e* it moves at edge *e* + 4 and the response
comes at edge *e* + 5.

Drop reports
~~~~~~~~~~~~

A dropped packet's first cell is kept and reported only when all of these
hold. Otherwise the drop is counted as unreported and the cell is discarded.

* *M* < *P*.
* A free pointer is left for the cell (see the end of Admission).
* The flow cache is free. It checks a first cell in the cycle after the
  descriptor and, after a report, writes in the cycle after that, so a
  dropped first cell that arrives one cycle after a reported one is never
  reported. Two first cells two or more cycles apart are both checked.
* The flow cache does not suppress it. The cache is indexed by
  ``enq_flow[7:0]`` and holds ``enq_flow[31:8]`` and the cycle of the last
  report. A drop whose entry holds its tag and whose last report lies fewer
  than *W* cycles back is suppressed, where *W* is the report window.
  A report writes its tag and time into the entry, and a suppressed drop
  leaves the entry as it was.

A report raises *M* by one, and a release on the mirror lane lowers it by one.
The time counter is 32 bits and wraps, so a flow last reported 2^32 cycles ago
or more may be suppressed once more.

Dequeue
-------

A request sampled at edge *k* gets its response on the ``cell_`` port at edge
*k* + 6, in request order. The response carries the head cell of the queue,
which leaves the queue. An empty queue gives ``cell_none`` = 1.

A cell from a descriptor sampled at edge *e* is in its queue for every
request sampled at edge *e* + 4 or later, and not for a request sampled at
edge *e* + 3 or before. Requests may name the same queue in every cycle.

A pointer therefore appears on the ``cell_`` port no sooner than 5 cycles
after its ``ptr_`` response (at edge *e* + 10 at the earliest). The buffer
block must have written a cell's data within those 5 cycles. The report of a
kept first cell comes on ``drop_`` in the same cycle as its ``ptr_`` response,
so the mirror side must not read the cell sooner than 5 cycles after the
report either.

The slice takes a descriptor in every cycle and a request in nearly every
cycle (see the link write queue stall below), also when the buffer is nearly
full and most queues are paused. The allocator spreads the free pointers over
the four link banks as far as the released pointers allow. When the egress
releases the pointers of one bank only, the free cells collect in that bank,
and its single port must then serve every link read and every append's link
write. Its link write queue then stays at six entries or more, and the slice
takes a request only in cycles without an append. With a descriptor in every
cycle that is about one request in two (482 requests per 1,000 cycles, with
``deq_ready`` low in 1,036 of 2,000 cycles, in run rate-probe).

``deq_ready`` is low while the core is in reset or initializing, when one of
the four link write queues holds six entries or more, and for one cycle after
a link word is read with a detected error. In that last case the responses to
requests that were already taken may come up to 2 cycles late. They still
come in order, and the cells are those that a clean read would have given.
The queue update of a delayed request, and with it ``qstat_nonempty`` and the
queue length, moves by the same delay.

A link write queue fills when the appends write one bank in several cycles in
a row while the dequeue's link reads go to that bank too, because a read takes
the bank's port ahead of the queue's drain. In random traffic this is rare,
but it occurs at every clock period, so do not expect a request to be taken
in every cycle. Over 2,000 draws of the testbench's workload traffic at each
period (run deq-rate), every low ``deq_ready`` cycle outside reset came from a
write queue at six entries, and no stall lasted more than three cycles.

.. list-table::
   :header-rows: 1

   * - Period
     - Draws whose 2,000-cycle window took fewer than 1,000 requests per 1,000 cycles
     - ``deq_ready`` low per million cycles
     - Requests missed per million window cycles
     - Lowest window
   * - 1,156 ps
     - 30 of 2,000
     - 5.8
     - 10.5
     - 998
   * - 1,111 ps
     - 24 of 2,000
     - 4.9
     - 9.2
     - 998
   * - 1,000 ps
     - 43 of 2,000
     - 8.3
     - 15.8
     - 998

Queue status
~~~~~~~~~~~~

``qstat_nonempty[q]`` is 1 while *q* holds a cell. It rises at edge *e* + 5
for a cell from a descriptor sampled at edge *e* into an empty queue, and falls
at edge *k* + 2 after the request sampled at edge *k* that takes the last
cell.

Release
-------

``rel_ready`` is low while the core is in reset or initializing. Otherwise
both lanes take one pointer an edge each. A released pointer is returned to
its bank's free list and can be given out again a few cycles later. A release
into a bank that already holds all of its 2,048 pointers is dropped and
counted as a release error, each one, also when both lanes are refused at one
edge. Revisions before ``tomura_qm_900_eco2`` count one release error for
such an edge. The buffer block must release every pointer that
it was given, once, after its last use: a cell's pointer after the cell has
been dequeued and read out, and a kept first cell's pointer on the mirror
lane after the mirror side has read it.

Counters
--------

Each queue has two 64-bit counter words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Update
   * - 0
     - 63:40
     - dropped packets
     - +1 on a dropped packet's first cell
   * - 0
     - 39:0
     - dropped bytes
     - + the packet's bytes, with the packets field
   * - 1
     - 63:32
     - marked packets
     - +1 on a marked packet's stored last cell
   * - 1
     - 13:0
     - depth watermark
     - on an admitted packet's stored last cell, the larger of the field and
       the packet's peak

Bits 31:14 of word 1 read 0. Counters wrap at their width. A packet's peak is
the largest length of its queue just after one of its cells was appended, as
seen by the queue update that appends it. A dequeue taken in the same cycle
counts first, so the peak is *L'* + 1 - *d*, where *L'* is the length before
that cycle and *d* is 1 when the cycle's dequeue took a cell from the queue.

A ring read of a counter word latches all 64 bits in one cycle, so it returns
the value before or after any one update, never a mix. An update whose cell
was sampled before the read request reached the core, and whose last cycle is
over, is always included. For an update still in flight the order is free.
If no cycle free of counter updates comes within 32 cycles of the read
reaching the core, ``enq_ready`` falls for one cycle to make one. Each stored
last cell and each dropped first cell makes an update, so single-cell packets
in every cycle cause that, to one queue or to many, and the directed test
``ring_poll`` measures its cost.

Configuration ring
------------------

The ring carries 32-bit words in ``ring_clk``. A slot with ``ring_in_valid``
= 0 is idle. Every word that the slice does not take leaves on ``ring_out``
exactly 3 cycles of ``ring_clk`` after it came in, with its header bit, so the
slices of a ring need no identity.

A frame is a header word, with ``ring_in_header`` = 1, followed by its data
words, with the header bit 0, in consecutive slots. A word is decoded as a
header only when its header bit is 1. A header always starts a new frame, and
a frame that is still open is abandoned, so a request to this slice that lost
its data word gets no response and changes nothing. A data word outside an
open frame is forwarded and never decoded, and an idle slot ends a frame.
A frame closes with its last word, as counted in the Words column below, so a
data word right after a complete frame is outside a frame and is forwarded.
After a ring reset no frame is open, so the slice decodes nothing until the
next header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - kind
   * - 27:23
     - hops: the slices that a request still passes before its target, 0 to 31
   * - 22:20
     - tag, chosen by the controller and returned in the response
   * - 19:16
     - 0
   * - 15:0
     - register address

.. list-table::
   :header-rows: 1

   * - Kind
     - Frame
     - Words
   * - 1
     - write request, followed by the 32-bit value
     - 2
   * - 2
     - read request
     - 1
   * - 8
     - write done
     - 1
   * - 9
     - read data, followed by bits 63:32 and 31:0
     - 3
   * - 10
     - busy: a request came while another was outstanding
     - 1
   * - 11
     - not ready: the core is in reset or initializing
     - 1
   * - 12
     - address error: no register, or a write to a read-only one
     - 1

A request with hops = 0 is addressed to this slice. The slice takes it off
the ring, so its slots leave as idle slots (valid and header bit 0). The first
word of a response leaves with ``ring_out_header`` = 1 and its other words
with 0. A request with hops > 0 leaves
with hops lowered by one. Every other frame, responses included, leaves
unchanged. A response has hops = 0 and the request's tag and address.

The slice puts each response into the first run of idle slots, in the
outgoing stream, that is as long as the response. The controller leaves such
a run behind every request and keeps at most one request outstanding per
slice. The slice owes a response from the request until the response's last
word enters the node's output stage, at the ring edge before that word is on
``ring_out``. A request whose last word comes in before that edge is answered
with busy, and one whose last word comes in at that edge or later is taken. A
busy answer takes the slot of its request's last word, unless a response is
going out then; only in that case does it wait, and at most one waits at a
time. A further request whose last word comes in at most one edge before the
waiting busy word enters the output stage is answered with busy too, and an
earlier one is dropped.

Requests cross into ``clk`` one at a time. A write takes effect in ``clk``
before its write done leaves. A request that reaches the core while it is in
reset or initializing is answered with not ready, and so is a request that
was waiting in the crossing when the core reset was asserted.

Registers
~~~~~~~~~

Reads return 64 bits, registers of fewer bits with zeros above them. Writes
carry 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Address
     - Access
     - Name and fields
     - Reset value
   * - 0x0000 + *q*
     - RW
     - queue settings: reserve [13:0], ECN step threshold [27:14],
       alpha code [30:28]
     - reserve 16, threshold 256, alpha code 3 (alpha 1)
   * - 0x0080 + *q*
     - RO
     - queue length [13:0]
     - 0
   * - 0x0100 + *q*
     - RO
     - counter word 0 of *q*
     - 0
   * - 0x0140 + *q*
     - RO
     - counter word 1 of *q*
     - 0
   * - 0x0200
     - RW
     - mirror pool size [7:0]
     - 16
   * - 0x0201
     - RW
     - report window [31:0], in cycles
     - 4096
   * - 0x0202
     - RW
     - link error injection: bit A [5:0], enable A [6], bit B [13:8],
       enable B [14]
     - 0
   * - 0x0203
     - RW
     - free-list error injection: bit A [6:0], enable A [7], bit B [14:8],
       enable B [15]
     - 0
   * - 0x0210
     - RO
     - link words corrected
     - 0
   * - 0x0211
     - RO
     - link words with a double-bit error
     - 0
   * - 0x0212
     - RO
     - free-list words corrected
     - 0
   * - 0x0213
     - RO
     - free-list words with a double-bit error
     - 0
   * - 0x0214
     - RO
     - last double-bit error: valid [31], memory [30] (0 link, 1 free list),
       bank [12:11], row [10:0]
     - 0
   * - 0x0215
     - RO
     - release errors
     - 0
   * - 0x0216
     - RO
     - unreported drops
     - 0
   * - 0x0217
     - RO
     - free pointers that can be allocated, *F*
     - 8192 after initialization
   * - 0x0218
     - RO
     - status: initialized [0]
     - 0, then 1
   * - 0x0219
     - RO
     - unfilled reserves *V* [19:0]
     - 1024 (768 with ``CLASSES`` = 6)
   * - 0x021A
     - RO
     - cells of admitted packets discarded for want of a free pointer
       (revision ``tomura_qm_900_eco1`` on)
     - 0

A queue settings write with an alpha code of 7 stores 6. *V* follows every
reserve write. The counters at 0x0210 to 0x0216 and 0x021A saturate at
2^32 - 1. Each event counts once, also when several come at one edge: up to
four free-list words (one a bank) at 0x0212 and 0x0213, and two releases at
0x0215. Revisions before ``tomura_qm_900_eco2`` count one for any number of
free-list words or releases at one edge.

With ``CLASSES`` = 6 the registers of queues 48 to 63 (0x0030 to 0x003F,
0x00B0 to 0x00BF, 0x0130 to 0x013F and 0x0170 to 0x017F) are absent, and a
read or write of one is answered with the address error.

Register 0x021A is present from revision ``tomura_qm_900_eco1`` on. The
released revisions (``tomura_qm``, ``tomura_qm_900`` and ``tomura_qm_1000``)
do not have it and answer a read of 0x021A with an address error.

Error injection flips the enabled bits, counted over the whole stored word
(data and check bits, 0 to 38 for a link word and 0 to 121 for a free-list
word), in the next word written to that memory, and then clears its enables.
A link word is written for each cell appended behind another, so a cell
appended to an empty queue leaves the injection waiting. The error is counted
when the flipped word is read: one flipped bit is corrected and counted, two
are counted and logged. Two enables that name the same bit flip nothing, and a
bit number beyond the stored word (39 to 63 for a link word, 122 to 127 for a
free-list word) changes no data or check bit, so nothing is counted. A write
to the register replaces an injection that is still waiting, and a write that
the core takes at the edge at which the waiting injection is applied waits for
the next word written to that memory. Revisions before ``tomura_qm_900_eco3``
lose such a write: one taken at that edge is cleared unapplied, and one taken
at the next edge keeps its enables set but is never applied, until the
register is written with both enables 0 or the core is reset.

Errors
------

A single-bit error in a link word or a free-list word is corrected and
counted, and traffic goes on unchanged apart from the replay cycle described
under Dequeue.

A double-bit error in a link word read for a dequeue is counted and logged.
For the request sampled at edge *k* whose link read finds the error, its cell
is delivered normally. The cells of that queue from descriptors sampled at
edge *k* - 2 or before are lost, and their pointers stay out of the free lists
until the next core reset. The cells from edge *k* - 1 on are kept and are
seen from their edge *e* + 4 as usual, and until then the queue's requests
get ``cell_none`` = 1.

A double-bit error in a free-list word is counted and logged, and the word's
pointers are lost until the next core reset. *F* falls by their number. Cells
of admitted packets that then find no free pointer are discarded and counted
at 0x021A (see Admission).

No error stops a port.

Meeting on one resource
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - enqueue and dequeue on one queue in one queue-update cycle
       (descriptor at *e*, request at *e* + 3)
     - the request does not see the new cell; if the queue was empty, the
       response has ``cell_none`` = 1 and the cell becomes the head
   * - the same with one cell in the queue
     - the request takes that cell, and the new cell becomes the head
   * - link write and read in one bank in one cycle
     - the read goes first and the write waits in its bank's queue; a read of
       a row that is queued or being written returns the newest word. Seen at
       the ports only as correct queue contents.
   * - release and allocation in one bank in one cycle
     - both take place; the released pointer is not given out in that cycle
   * - a release of a pointer that is still queued
     - a fault of the buffer block; the slice may give the pointer out twice
   * - queue settings written over the ring while a first cell of that queue
       is admitted
     - the decision uses the old settings or the new ones, never a mix; the
       order is free. A descriptor sampled after the write done has left the
       ring uses the new settings.
   * - ring counter read during an update of that queue's word
     - the value before or after the update, never a mix (see Counters)
   * - two dropped first cells in consecutive cycles
     - the second is not reported if the first was
   * - a report while *M* = *P*
     - counted as unreported

Resets
------

Each reset pin is synchronized to its own clock in both directions. The
reset takes effect at the second or third edge of that clock after the pin
falls and ends at the fourth or fifth edge after the pin rises, and the pin
must stay low across at least three edges. From the edge at which ``rst_n``
takes effect until initialization ends, every ready and valid output in
``clk`` is 0, so no port accepts a transfer. The same holds for
``ring_out_valid`` while the ring reset is in effect. Outputs change only
just after an edge of their own clock, also when a reset pin falls in
mid-cycle.

A core reset alone empties every queue, voids every pointer handed out before
it, clears the counters, the flow cache, the error counters at 0x0210 to
0x0216, the count at 0x021A and the mirror count, and sets the registers to
their reset values. Initialization then writes every bank's 2,048 pointers,
which takes about 260 cycles, after which
``enq_ready``, ``deq_ready`` and ``rel_ready`` rise and the status register
reads 1. The buffer block and the mirror side must discard every pointer that
they held before the reset and never release it. The ring keeps running,
and requests for the slice are answered with not ready. A request that the
core completed before the reset gets its response, or not ready, whole.

The core reset leaves the crossing's completion word (tag, status, data and
its toggle) as it is, because the ring side reads that word without a
synchronizer. Only the ring reset clears the completion tag and toggle, at
``clk`` edges when the ring side takes neither. Revisions before
``tomura_qm_900_eco2`` clear the completion tag and toggle at a core reset.
There a core reset that takes effect within a few nanoseconds after a
completion can meet the ``ring_clk`` edge that takes the completion, and
the ring side may then answer with the previous response's status or data,
or never answer, so that every later request to the slice is answered with
busy until a ring reset.

After a core reset the slice is outside a packet. If the reset cut a packet,
its remaining cells (with ``enq_first`` = 0) are answered with
``ptr_discard`` = 1 and change no queue, as is every descriptor until one
with ``enq_first`` = 1 arrives.

``ring_clk`` may be stopped while ``ring_rst_n`` is high and no request is
outstanding. Traffic goes on, and the ring works again when the clock returns.

A ring reset alone leaves the queues and the registers as they are, and
traffic goes on. The ring node drops what it holds. A request that was
waiting in the core (a counter read waiting for a free cycle) is cancelled,
and a write that had already taken effect stays. Neither gets a response,
and a completion that comes back after the ring reset is dropped because its
tag no longer matches. The controller sends its next request after the ring
reset ends.

The ring reset reaches the core's half of the crossing through a two-flop
synchronizer, so a ring write that is under way when the ring reset is
asserted either takes effect whole, at one ``clk`` edge, or not at all. A
register read afterwards holds the old value or the new one.

In scan mode (``scan_mode`` = 1) each synchronized reset follows its reset
pin directly.
