Tomura-QM plan
==============

Tomura-QM is the admission and queue manager of one slice of a switch's
traffic manager. The traffic manager has 32 slices, and each one serves
1.6 Tb/s of egress ports with 64 queues (eight ports by eight classes) over
8,192 shared cells of 256 bytes. The slice admits or drops each packet on its
first cell, keeps each queue as a linked list of cell pointers, hands the
buffer block a pointer for each cell that it stores, and returns one queued
cell for each dequeue request. The cell data stays in the buffer block, which
lies against the south edge. One cell enqueues and one cell dequeues in every
cycle, to any queue and back to back on one queue, which is 1.84 Tb/s at
900 MHz.

The block is built in ASAP7 as one flat level, ``tomura_qm``, of about 56,000
cells and 11 SRAM macros. The base revision runs at 865 MHz. The stepping
reaches 900 MHz by timing ECO on the frozen base database, so all paths are
designed for 1,111 ps from the start. What you see at the ports and registers
is specified in the Tomura-QM interface. This plan is the specification of how
the block meets it.

Level, clocks, resets and modes
-------------------------------

The block is implemented flat. Both loops of the design (see The two loops)
run through the queue state, the link banks and the interface logic at once, so a
partition boundary would lie on the critical paths.

============  ============================  ==================  ==============================
Clock         Frequency                     Period              Contents
============  ============================  ==================  ==============================
``clk``       865 MHz base, 900 MHz         1,156 ps, 1,111 ps  everything except the ring node
              stepping
``ring_clk``  450 MHz, asynchronous to      2,222 ps            ring node and its side of the
              ``clk``                                           crossing
============  ============================  ==================  ==============================

==============  ============  ====================================================
Reset           Domain        Asserted alone
==============  ============  ====================================================
``rst_n``       ``clk``       empties the queues, voids the pointers handed out, then
                              initializes the free lists, flow cache and counters
``ring_rst_n``  ``ring_clk``  clears the ring node and cancels the ring operations pending
                              in ``clk``, while traffic goes on
==============  ============  ====================================================

Each reset pin goes to a ``qm_reset_sync``, two asynchronously cleared
flops followed by a two-flop synchronizer of the same clock, none of them in
the scan chains. The cleared pair catches a reset pulse of any length, and the
synchronizer behind it makes the synchronized reset both assert and release
on a clock edge, at the second or third edge after the pin falls and the
fourth or fifth after it rises. A reset that asserted as the pin fell would
change the ready and valid outputs, and the reset inputs of every flop, at a
time unrelated to the clock, inside the setup window of the neighbours' flops
and of the flops behind it. The synchronized reset gates every ready and valid
output of its domain, so no port accepts a transfer from the edge at which the
reset takes effect. The flops behind it reset synchronously, because no ASAP7
scan flop has an asynchronous reset, so the domain's clock must run while its
reset is low. Each synchronized reset is
also brought into the other domain, where it clears that side of the crossing
and cancels the operations that the crossing had started.

=========  ==================  ========================  ==================================
Mode       Purpose             Clocks                    Case analysis
=========  ==================  ========================  ==================================
``func``   functional timing   ``clk``, ``ring_clk``     ``scan_en`` = 0, ``scan_mode`` = 0
``shift``  scan shift          both clock ports at       ``scan_mode`` = 1, ``rst_n`` = 1,
                               100 MHz                   ``ring_rst_n`` = 1, ``scan_en``
                                                         timed as an input
=========  ==================  ========================  ==================================

In ``shift`` each reset bypass passes its pin straight to the synchronized
reset, so a reset pin would reach every reset register without a
synchronizer. The test protocol holds both reset pins high from before the
first shift until after the last capture, and the mode holds them there by
case analysis. The integration notes give the protocol.

Capture pulses one functional clock at a time, so each domain's capture paths
are covered by ``func`` and no crossing path is captured at the edge that
launches it. From revision ``tomura_qm_900_eco2`` on, ``shift`` times
``clk`` and ``ring_clk`` as related clocks, since both ports carry the one
shift clock, and keeps the crossing exceptions out (``constraints/eco2``).
Setup is
timed at SS (0.63 V, 100 C), hold at SS and FF, and power at TT. Each clock
has 35 ps of setup and 8 ps of hold uncertainty, and cells and nets take a 5%
derate early and late.

Sizing parameter
----------------

``CLASSES`` is 8 (64 queues, the default) or 6 (48 queues). A queue number is
6 bits in both cases, port times ``CLASSES`` plus class. The first synthesis
is run with both values. ``CLASSES`` stays 8 unless the 64-queue count lies
above 50,000 cells and farther from 50,000 than the 48-queue count. The choice
is settled before the south pin order is written. The first synthesis kept
64 queues. The fixes of the second design review have since raised the count
to about 56,000 cells, and the planned size follows it, with ``CLASSES`` left
at 8.

Memories
--------

Each macro has one typical timing view (218 ps clock to output, 50 ps setup
and hold), which timing derates by 10% to 240 ps. Figures that rest on these
views are estimates. The kit's behavioural models OR a write into the old word,
and the register file's model has the wrong ports, so the project writes a
model of each macro.

=====================  =====================  =============  ================  ===========================
Instances              Macro                  Size (um)      Wrapper           Word
=====================  =====================  =============  ================  ===========================
``u_link_bank[0..3]``  ``fakeram7_2048x39``   20.33 x 166.6  ``qm_link_ram``   32 data and 7 check bits
``u_free_bank[0..3]``  ``fakeram_256x128``    16.72 x 84.0   ``qm_free_ram``   114 data and 8 check bits,
                                                                               6 unused
``u_flow_cache``       ``fakeram_256x64``     16.72 x 42.0   ``qm_cache_ram``  57 bits used
``u_count_ram[0..1]``  ``fakeregfile_64x64``  8.36 x 28.0    ``qm_count_ram``  one queue a word, 1R1W with
                                                                               a bit write mask
=====================  =====================  =============  ================  ===========================

A cell pointer is 13 bits. Bits 12 and 11 select the bank and bits 10 to 0
the row, so link bank *b* holds the link words of cells 2048 *b* to
2048 *b* + 2047, and free-list bank *b* holds the free cells of that range.

The link word of cell *c* describes the cell after *c* in its queue.

=======  ===================================
Bits     Field
=======  ===================================
12:0     next cell's pointer
21:13    next cell's bytes, 1 to 256
22       next cell is a first cell
23       next cell is a last cell
24       next cell carries CE
31:25    0
38:32    SEC-DED check bits
=======  ===================================

``qm_link_ram`` puts the 13 next-pointer bits on the macro's highest read-data
pins (``rd_out[38:26]``), which lie nearest the address pins once the bank is
turned as the floorplan below describes.

A free-list word holds ten 11-bit row pointers and, in bits 113:110, a count
of the valid ones (0 to 10). These 114 data bits carry 8 SEC-DED check bits. The bank is
implied by the FIFO. A bank's 2,048 pointers fill 204 full words and one of
eight, 205 of the macro's 256 rows. A flow-cache word holds a valid bit [63],
the 24-bit tag ``enq_flow[31:8]`` [62:39] and the 32-bit time of the last
report [31:0], with zeros in between.
Counter word 0 lies in ``u_count_ram[0]`` and word 1 in ``u_count_ram[1]``,
with the fields given in the Tomura-QM interface, section Counters.

Units
-----

==================  =========================================================
Module              Function
==================  =========================================================
``tomura_qm``       top, with ports, instances and the reset gating of outputs
``qm_enqueue``      descriptor register, admission, CE marking, pointer allocation,
                    pointer out
``qm_queue_state``  per-queue head, head attributes, tail, length, settings and peak
                    depth, queue status out
``qm_link``         link banks, per-bank write queues, read path with SEC-DED,
                    next-head loop
``qm_dequeue``      request register, head lookup, cell out
``qm_free_list``    per-bank free FIFOs, push and pop word buffers, initialization,
                    bank choice
``qm_drop_report``  mirror pool, flow-cache check, report window, drop report out
``qm_counters``     counter macros, read-modify-write per packet with forwarding,
                    ring reads
``qm_ring_node``    ring decode, forwarding and responses in ``ring_clk``
``qm_ring_cdc``     request and acknowledge handshake between the domains
``qm_config``       global settings, error injection and error counters in ``clk``
``qm_secded_*``     SEC-DED encoders and decoders for 32 and 114 data bits
wrappers            ``qm_link_ram``, ``qm_free_ram``, ``qm_cache_ram``,
                    ``qm_count_ram``, ``qm_clock_gate`` (ICG with ``SE`` =
                    ``scan_en``), ``qm_sync``, ``qm_reset_sync``
==================  =========================================================

Operation
---------

Packets arrive whole on the enqueue port, and the first cell carries the
packet's length, so the decision on the first cell binds all cells of the
packet. Above a small per-queue reserve a queue may hold up to alpha times the
unused shared cells, with alpha a power of two from 1/8 to 8 for each queue.
This is the dynamic threshold of Congestion Management and Buffering in Data
Center Networks, section Burst Absorption and Buffering in Network Switches
(Buffer Allocation Strategy). The exact rule, with the exhaustion test and ECN
marking, is given in the Tomura-QM interface, section Admission.

Enqueue
~~~~~~~

Cycle c\ *i* is the interval after edge *i*, and the descriptor is sampled at
edge *d*.

============  ===========  ================================================
Cycle         Stage        Work
============  ===========  ================================================
c\ *d*        E0           descriptor register. Reads the queue's length and
                           settings, computes alpha times the free shared cells
                           from the lagging free count, and drives the flow-cache
                           read for a first cell.
c\ *d*\ +1    E1           admission and marking, with the admits of descriptors
                           *d* - 3 to *d* - 1 forwarded into the length. Compares
                           the flow-cache tag and time.
c\ *d*\ +2    E2           mirror decision, allocation of at most one pointer,
                           flow-cache write of a report
c\ *d*\ +3    E3           queue update, together with that cycle's dequeue
c\ *d*\ +4    E4           counter event issued, response registered
edge *d* + 5  port         ``ptr_`` and ``drop_`` port registers loaded
============  ===========  ================================================

The queue update applies a cycle's enqueue and dequeue to one queue together.
It reads the tail with the previous cycle's update forwarded, so the cells of
one packet chain in order. If the queue is empty after that cycle's dequeue,
the new cell becomes the head and no link word is written. Otherwise the link
word is written at the old tail. A dequeue that takes the tail while a cell is
appended to it takes the new cell as its next head.

Link list
~~~~~~~~~

An enqueue writes one link word, at the old tail, and a dequeue reads one, at
the head. The two meet in one bank about a quarter of the time, and the read
always wins. Each bank has an eight-entry write queue that drains in any cycle
in which its bank is not read, and a read of a row that is queued or being
written takes the newest word from the write path. The allocator chooses the
bank of each new cell pseudo-randomly, from a linear feedback shift register,
among the banks with a free pointer ready. It prefers banks whose free count
lies within 8 of the largest bank's, and among those it skips a bank whose
write queue holds more than four entries. Where no bank meets both, it drops
the write-queue condition first and then the count condition, so the bank
with the most pointers is never skipped. A queue's successive cells therefore
lie in independent banks, so neither a resumed egress nor one queue served
alone can pile reads on one bank. The count condition keeps the free pointers
spread over the banks as the buffer fills. Without it the last few dozen free
cells of a nearly full buffer often lie in one or two banks, and a queue that
still moves a cell in and out every cycle then needs that bank's single port
for every link read and write, which halves its rate. If a write queue still
reaches six entries, ``deq_ready`` falls until it drains.

Dequeue
~~~~~~~

The request is sampled at edge *k*.

========================  ===========  ================================================
Cycle                     Stage        Work
========================  ===========  ================================================
c\ *k*                    D0           request register and queue update. Selects the head
                                       pointer and attributes for the response, lowers the
                                       length, and sends the head's row to its link bank. If
                                       the request at *k* - 1 named the same queue, the head is
                                       the raw next pointer arriving from the bank in this
                                       cycle.
c\ *k*\ +1                link read    link word out of the bank. The raw next pointer and
                                       attributes become the head at edge *k* + 2, or are
                                       forwarded. SEC-DED checks the word beside the loop.
c\ *k*\ +2 to c\ *k*\ +5  response     the cell's pointer and attributes travel to the south
                                       band
edge *k* + 6              port         ``cell_`` port register loaded
========================  ===========  ================================================

When the check finds an error in a word that the loop has already used, the
corrected word replaces the head, ``deq_ready`` is low for one cycle, and the
requests taken after it are run again. Their responses come up to two cycles
late, in order.

Free list, drop reports and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each free-list bank keeps a pop buffer of up to two decoded words and a push
buffer of one, so its macro is read about once every ten allocations and
written once every ten releases. When a bank's FIFO and pop buffer are empty,
the allocator takes pointers from its push buffer, so that no free pointer is
stranded in a partial word. The push side takes two pointers a cycle, one from
each release lane. The free count used for admission counts only pointers that
can be allocated.

A mirror pool (16 cells by default) is set aside from the shared pool for the
kept first cells of dropped packets. The queue state keeps the sum of the
unfilled reserves, which the admission rule holds back from the shared cells
together with the pool's unused places, so that every queue can always fill
its reserve. The sum follows each queue update, reserve write and queue loss
exactly, two edges after the queue's length register (the interface document
gives each lag as the admission test sees it, run lag-probe). The single-port flow cache is read in E0
and, after a report, written in E2, so it checks one dropped first cell every
two cycles. Drops beyond that, beyond the pool or suppressed by the window are
counted as unreported.

Counter word 0 is updated on a dropped packet's first cell and word 1 on an
admitted packet's last cell, with the queue's peak depth during the packet.
Each update reads the word, adds and writes it back two cycles later, and an
update to the same queue in between takes the pending value by forwarding. A
ring read latches a whole 64-bit word in a cycle that no update needs.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring node runs in ``ring_clk`` and forwards every word it does not take
after three cycles, with its header bit. The header bit marks the first word
of each frame, so a node that leaves a ring reset, or whose neighbour was
reset, between a header and its data word never takes a data word for a
header. Because a response may fill the idle run behind a request exactly,
neither an idle slot nor the count of words could mark the frames reliably. A request addressed to the slice crosses into ``clk``
through a handshake with held data, one request at a time, qualified by a
synchronized toggle. Each completion carries its request's tag, and the ring
side drops a completion whose tag does not match. The frames and registers are
given in the Tomura-QM interface, section Configuration ring.

Resets and errors
~~~~~~~~~~~~~~~~~

After a core reset the free list writes each bank's 205 words, and the flow
cache and counter macros are cleared. ``enq_ready``, ``deq_ready`` and
``rel_ready`` stay low until all three are done. A release into a bank that
already holds 2,048 pointers is dropped and counted as an error, which also
catches a pointer that the buffer block kept across the reset.

Link and free-list words carry SEC-DED. A single-bit error is corrected and
counted, and a double-bit error is counted and logged with its address. Error
injection registers flip chosen bits on the next write to each memory, so
that you can exercise both cases from the ring. What each case does at the
ports is given in the Tomura-QM interface, sections Errors and Resets.

The two loops
-------------

Two loops close in one cycle and cannot be pipelined.

The admission loop runs from the E1 decision of one first cell to the E1
decision of the next. The length used in E1 includes the admit decided in the
previous cycle, and E1 compares it with a threshold that E0 computed a cycle
earlier from the lagging free count. The loop is about ten gate levels and stays
inside the enqueue region.

The next-head loop runs from a link bank's read-data pins through the bank
select and the next-address select back to the banks' address pins. It lets a
request in every cycle name the same queue.

Timing plan
-----------

Port budgets are given at 900 MHz and kept as the same share of the period at
865 MHz. They count from the mean clock arrival at the port registers. Each
port is registered inside the south band, so the share left inside the block
holds only the port register, a buffer and a short wire. Every port that
switches gets a buffer of its own before placement repair, and ``scan_mode``,
which is held by case analysis, is buffered at its pin and next to each reset
synchronizer. Other ports are held
to 40% of their clock's period in both modes. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs loaded with 5 fF.

==================================  =================  ========  ========  ===========================
Interface                           Share              Outside,  Outside,  Inside after uncertainty,
                                                       900 MHz   865 MHz   900 and 865 MHz
==================================  =================  ========  ========  ===========================
``enq_`` in, ``ptr_`` out           40.5%              450 ps    468 ps    626 ps, 653 ps
``deq_`` in, ``cell_`` out          45.0%              500 ps    520 ps    576 ps, 601 ps
``rel_`` in, ``drop_`` out          35.1%              390 ps    406 ps    686 ps, 715 ps
``qstat_`` out                      54.9%              610 ps    635 ps    466 ps, 486 ps
``ring_in_`` in, ``ring_out_`` out  40.5% of 2,222 ps  900 ps    900 ps    1,287 ps at both
==================================  =================  ========  ========  ===========================

The inside share is the period less the outside delay and 35 ps of
uncertainty, for example 1,111 - 450 - 35 = 626 ps for the enqueue port at
900 MHz.

The next-head loop is budgeted at 1,111 ps:

* 1,111 - 240 (macro clock to output, derated) - 50 (address setup) - 35
  (uncertainty) = 786 ps.
* 5% OCV on the logic and wire in that path takes about 40 ps, which leaves
  about 750 ps for the bank select, the next-address select and the wire.

Full SEC-DED correction takes about 370 ps at RVT and SS. In the loop it would
leave about 380 ps for the selects and about 240 um of wire, which was
estimated to close by only 30 ps at RVT. The loop therefore uses the raw next
pointer, the check runs beside it, and a detected error costs the one-cycle
replay described under Dequeue. The bank turning and the next-pointer pins
described under Floorplan cut the loop's wire to about 140 um. These figures
rest on the macros' typical view and are estimates.

The stepping may only resize cells, swap Vt and add buffers, on at most 3% of
the placed cells (about 1,980 of the 65,989 that sign-off counts in the
frozen layout, run release-1) and with no new flops. The base revision
therefore closes all paths at 1,111 ps by structure and keeps its SLVT share
low (3.2% in run route-4), well below the 28% cap that holds in both
revisions, so that the ECO has Vt swaps left to spend.

Floorplan
---------

The outline is a rectangle whose height is set by the link banks standing
upright. Rows are 0.27 um high.

* height = 618 rows for the link bank (166.6 um rounded up) + 56 rows of south
  band for port registers and pin access = 674 rows = 181.98 um
* macro area = 4 x 3,387.0 + 4 x 1,404.5 + 702.2 + 2 x 234.1 = 20,336 um2
* cell area = 9,149 um2, the synthesized netlist of the frozen RTL (55,720
  cells, run rtl-freeze) with each plain flop counted at its scan twin's area
* width = (9,149 + 20,336) / (0.52 x 181.98) = 311.58 um, rounded up to whole
  sites of 0.054 um = 311.634 um
* core = 311.634 x 181.98 um = 56,711 um2, and the die, with a margin of
  2.16 um on each side, 315.954 x 186.3 um = 58,862 um2

Utilization is the standard-cell and macro area over the core area. The
figure that the outline is sized from counts the synthesized netlist, each
plain flop at its scan twin's area, and the macros. For the frozen netlist it
is 51.992%. Because the width is rounded up to whole sites, it lies below 52%
by less than one site column (0.009 points). The floorplan step writes it to
``build/flow/sizing.txt``, and the target script fails when it leaves that
window. Placement, the clock trees, hold buffers, repair and the tap cells then
add area that the sizing does not count, so the routed block reaches 54.1%
(run route-4), 2.1 points above the sized figure. The target script reports
that figure and its growth beside the sized one. The outline joined the
locked limits at RTL freeze as a die area of at most 58,863 um2. When the cell
area changes, the width is recomputed from it with the same formula.

From west to east the core is cut into five regions.

======  ============  ==========================================  ===============================
Region  Width         Contents                                    South pins
======  ============  ==========================================  ===============================
1       98.9 um       free-list banks upright in a row of four    ``rel_``, ``enq_``, ``ptr_``
                      along the north, pin edges facing in pairs
                      across two channels that hold the
                      free-list logic. Enqueue pipeline and
                      allocator below them.
2       60.7 um       link banks 0 and 1, pin edges facing one
                      channel
3       50.3 um       queue state, dequeue and the next-head      ``deq_``, ``cell_``, ``qstat_``
                      loop, between banks 1 and 2
4       60.7 um       link banks 2 and 3, pin edges facing one
                      channel
5       41.1 um       flow cache and counter macros along the     ``drop_``, ``ring_``
                      north, drop reporting, counters,
                      configuration and ring node
======  ============  ==========================================  ===============================

Region 1 is 4 x 16.72 = 67 um of macros, two 12 um channels and a 4 um gap
behind each pair. Regions 2 and 4 are 2 x 20.33 = 41 um of macros and one
20 um channel each. Regions 3 and 5 share the remaining 91.4 um, 55% of it to
region 3 (the floorplan setting ``state_share``). Region 5 needs at least
35 um for its macros (the flow cache of 16.72 um, a 6 um gap and the two
counter files of 8.36 um stacked in one column). All macros stand against the
north edge of the core, so the south band runs unbroken under them. These
widths are those of the frozen outline of run route-4.

The pins of each macro lie on one long edge on M4, with the read-data pins at
one end and the address and control pins at the other. The macros are turned
as follows.

=====================================  ===========  ==============  =========================
Macros                                 Orientation  Pin edge faces  South end holds
=====================================  ===========  ==============  =========================
link banks 0 and 2                     R180         east            address and control pins
link banks 1 and 3                     MX           west            address and control pins
free-list banks 0 and 2                MY           east            read-data pins
free-list banks 1 and 3                R0           west            read-data pins
flow cache, counter macros             R0           west            read-data pins
=====================================  ===========  ==============  =========================

The link banks put their address pins and the next-pointer read pins at the
south end, next to the loop's logic and the interface band. The free-list
banks put their read data at the south end, where popped pointers go to the
allocator below. The macros of region 5 face west, toward the drop and
counter logic. The loop's logic sits at the south ends of the two link
channels and of region 3. The macros leave M5 to M7 free above them, so the
loop's wires between the two channels and region 3 cross banks 1 and 2 on
those layers. Macros are placed by script from this table, found by query on
their instance names.

Each macro has a 2 um halo. The 4 um gaps behind the free-list pairs have no
pins to serve and are closed by placement blockages. The channels at the pin
edges are held to 60% placement density, so that the macro pins keep routing
room, and they hold the hold buffers that the macros' 50 ps hold time needs,
up to about five on each input. These channels and the mouths of the south
band are where congestion is expected, and the first placement sets their
final widths. The 60% limit reaches down through the south band below each
channel, stepping around the tap columns there, because the placer otherwise
packs the channel's mouth with the link banks' registers and the router leaves
shorts on M6 in it.

The picture of run route-4 (``doc/images/layout.png``) shows where the
placer puts the logic in this floorplan, which a later area or speed job can
start from. Region 3 is packed from the south band to the north edge, and
global routing ends with 7 gcell edges over the adjusted capacity between
link banks 1 and 2. The queue state, dequeue and next-head loop are the
largest group of registers, and their nets run to the address and read pins
at the south ends of all four link banks and to the 64 ``qstat_`` pins, so the
placer keeps them between the banks. Their region is 50.3 um wide because
``state_share`` gives it 55% of the width that it shares with region 5.
Region 5 holds only the drop reporting, counters, configuration and ring
node, which the placer pulls north to the pins of the flow cache and the
counter files, so the south two-thirds of region 5 stays nearly empty. In
region 1 the free-list logic, the allocator and the enqueue pipeline sit 50 to
90 um north of their pins, against the read-data and write pins at the south
ends of the free-list banks. A push or pop of the free list is many nets wide,
while each port is one net to one register, so the placer lets the port nets
run long and the south half of region 1 stays nearly empty. A larger
``state_share`` would give region 3 part of the empty space of region 5. No
such change was tried, because the block closes timing and routing as it
stands.

The south edge carries all wide interfaces, 318 pins on M5 (110 below
region 1, 105 below region 3 and 103 below region 5), in the buffer block's
order, which the pin-order file of the floorplan records. That is about one
pin per micrometre, so pin access is limited by the port registers in the
band rather than by tracks. The other edges carry 24 pins.

=========  ==============================================================
Edge       Pins
=========  ==============================================================
north      ``clk`` above region 3, ``scan_in[7:0]`` and ``scan_out[7:0]``,
           each chain's pair above its share of the core
west       ``rst_n``, ``scan_mode``, ``scan_en``, near the enqueue logic
east       ``ring_clk``, ``ring_rst_n``, ``scan_in[8]``, ``scan_out[8]``
=========  ==============================================================

Power grid
----------

Followpin rails run on M1 and M2. Straps on M5 and M6 cover the core and reach
the macros' M4 power pins through macro grids. A mesh on M8 and M9, which
carry only power, feeds the straps and forms the block's supply pins. Signals
route on M1 to M7.

The M6 straps reach the mesh through M7 straps 0.544 um wide under each M9
line, because a via stack straight from M6 to M9 leaves M7 landings wider than
the 640 nm that the kit allows on M7. The kit's default via arrays place V6
cuts 34 nm apart, against a rule of 45 nm, so the M6 to M7 vias use a cut pitch
of 0.078 um and the M8 to M9 vias one of 0.114 um.

=====================  =====  ======  =====
Macro                  Count  Power   Total
=====================  =====  ======  =====
``fakeram7_2048x39``   4      4 mW    16 mW
``fakeram_256x128``    4      3 mW    12 mW
``fakeram_256x64``     1      2 mW    2 mW
``fakeregfile_64x64``  2      1.5 mW  3 mW
=====================  =====  ======  =====

The macros draw 33 mW, and the standard cells draw what the sustained workload
gives at TT. Static IR drop must stay within 3% of the supply on each rail,
21 mV at TT's 0.7 V, counted from the block's M9 pins. Because the chip's drop
down to those pins adds to the block's, the grid is sized to reach no more
than half of that, 1.5%, and leaves the other half to the chip.

Clock trees
-----------

Both clocks get buffer trees from their ports after placement: ``clk`` has
about 11,600 register sinks behind the port and the 288 clock gates, and
``ring_clk`` has about 550. The trees are built from LVT buffers alone
(``BUFx4``, ``BUFx8`` and ``BUFx12f``, with a ``BUFx16f`` root), so every
net of a tree carries the clock upright. Gated branches are balanced against
the free ones. The builder is held to 25 ps of skew, and clock wires are
estimated at the resistance of M5 rather than the kit's blended value, which
is about two and a half times higher and would stretch the tree.

The tree builder gives macros a tree of their own, which reaches them well
before the registers, and the memories' 50 ps hold time would then cost many
hold buffers. The memories' clock pins are therefore taken off ``clk`` before
the tree is built. Each then gets a buffer of its own, of the same cell as the
leaf buffer that lies nearest to its pin and driven from that buffer's input, so
that a memory is clocked with the registers around it. A memory pin hung on the
leaf net itself (25 fF) slows that leaf's registers, which broke the port
register skew and the clock slew at TT.

Once the tree stands, the constraints are read again with the tree marked as
built, so that the port budgets count from the mean clock arrival at the
registers. Setup is repaired first, then hold, with the slow and the fast
corner loaded together. Hold is repaired to a margin of 12 ps beyond the
8 ps of hold uncertainty, to cover the difference between wire estimates and
extracted wires at the fast corner. Hold is repaired once more with the
``shift`` constraints, where ``scan_en`` is timed as an input, and the
``func`` constraints are then read again. Global routing repeats all three
repairs on the routed wire lengths.

=======================================  ===============================
Figure                                   Limit
=======================================  ===============================
skew of each tree, as built              25 ps
port registers' clock arrival            within 30 ps of their mean, at
                                         every corner
slew at register clock pins, typical     60 ps
=======================================  ===============================

A project script reports the clock arrival at the port registers for both
clocks and both corners. A port register is one whose D input or output
reaches a port through buffers and inverters alone.

Test
----

Scan replaces every flop in ``clk`` and ``ring_clk`` except the reset
synchronizers and the first stages of the synchronizers. Eight chains run in
``clk`` and one in ``ring_clk``, stitched by location after the first global
placement. With about 10,000 scan flops in ``clk`` (an estimate), a chain
holds about 1,250, and one load at 100 MHz takes about 12.5 us.

Clock gates are kit ICG cells behind ``qm_clock_gate``. The queue state has
four for each queue (head, tail, length and settings), each enabled by the
update that writes its field or by reset. One gate for a whole queue would
need a hold multiplexer on every field that the update leaves alone, and the
kit has no two-input multiplexer cell, so the four gates are smaller. The
link write queues have one gate for each slot, 32 in all.
Their ``SE`` pin is ``scan_en``, so shift clocks all flops. ``scan_en``
reaches the scan flops and clock gates through a buffer tree of its own. It
is held at 0 in ``func`` and timed as an input in ``shift``, with 40% of the
10 ns period outside.
``scan_mode`` is held by case analysis in both modes and makes each
synchronized reset follow its pin.

Sign-off
--------

You sign off the base revision with ``signoff/tomura_qm.toml``, which
includes the specification's locked limits
(``signoff/tomura_qm.limits.toml``). The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, the clock-domain crossing, timing in both modes at SS and
FF with extracted parasitics, the port budgets and skew, electrical limits,
placement, routing and antennas, the grid and static IR drop, DRC and LVS. It
also holds the sustained workload to its goals: 1,000 cells per 1,000 cycles
on each side (``FIGURE enq_cells_per_kcycle`` and ``FIGURE
deq_cells_per_kcycle``), a pointer latency of at most 5 cycles and a cell
latency of at most 6 (``FIGURE ptr_latency_cycles`` and ``FIGURE
cell_latency_cycles``).

Scripts of the project measure the rest.

================================  =======================================
Script                            Passes when
================================  =======================================
scan shift simulation             a pattern shifts through each of the nine
                                  chains unchanged
four-state reset simulation       no control output is unknown after each reset
SLVT share                        SLVT cells are at most 28% of the cells, in
                                  each revision
ECO round report                  a round adds or moves at most 3% of the
                                  instances and no flop, and reports its WNS, TNS
                                  and touched instances
floorplan check, run in CI        utilization, keep-outs, pin sides, macro
                                  orientations, scan chains and routing layers
                                  match this plan
================================  =======================================

Flat timing across a hierarchy does not apply, because the block is one level.

The stepping's ECO rounds have a separate configuration,
``signoff/tomura_qm_900.toml``. It includes the same locked limits and adds a
``[frozen]`` table for the frozen base database, a design file whose clock
target is 1.111 ns, a goal on the period, and goals on the frozen check's
counts of added and moved cells. Each ECO round is a script on the routed base
database, proved equivalent to the frozen netlist. A target that is not met
yet stands in ``signoff/pending`` with its figure.

