Tomura-QM integration notes
===========================

Tomura-QM is one of the 32 admission and queue manager slices of the traffic
manager. It lies with its south edge against the buffer block, which holds
the cell data, and it talks to the buffer block, the egress, the mirror side
and the scheduler over that edge alone. A configuration ring joins the slices
to the controller. The block comes in revisions with one outline and pin
placement. The base revision runs ``clk`` at 865 MHz (1,156 ps). The stepping
runs it at 900 MHz (1,111 ps) and is a timing ECO on the routed base
database. Both were signed off for release 1.0 in run release-1, and the
figures below come from that run unless another is named. The 1 GHz grade is
open, and the stepping with functional ECO 1 adds register 0x021A and spare
cells (see its section below). These notes give what you need to place a
revision in the chip and connect it. The
port behaviour is specified in the Tomura-QM interface, and the outline, pins
and budgets are derived in the Tomura-QM plan.

Outline and pins
----------------

The die is 315.954 x 186.3 um and holds a core of 311.634 x 181.98 um with a
margin of 2.16 um on each side. Signals use the layers up to M7 over the whole
block, and M8 and M9 carry its power mesh, so you must route no chip signal
across the block. Place the block so that its south edge faces the buffer
block's pins.

All wide interfaces lie on the south edge, 318 pins on M5. The pin-order file
``flow/south_pins.csv`` (columns ``order,pin,interface``) gives the place of
every bit from west to east. The buffer block takes its pins in the same
order, so the buses run straight across the gap. The interfaces follow each
other as below, with the direction seen from the block.

==========  ====  =============  ===============================================================================================
Prefix      Pins  Direction      What the pins carry
==========  ====  =============  ===============================================================================================
``rel_``    29    28 in, 1 out   releases, a 13-bit pointer an edge on the egress and the mirror lane, and ``rel_ready``
``enq_``    66    65 in, 1 out   descriptors from the buffer block (queue, boundaries, bytes, ECN, flow) and ``enq_ready``
``ptr_``    15    out            the cell pointer or a discard, 5 cycles after each descriptor
``deq_``    8     7 in, 1 out    dequeue requests from the egress, and ``deq_ready``
``cell_``   33    out            the dequeued cell's pointer, bytes, boundaries, CE and queue, 6 cycles after each request
``qstat_``  64    out            one bit a queue for the scheduler, set while the queue holds a cell
``drop_``   35    out            drop reports for the mirror side (kept first cell's pointer, queue, bytes, reason)
``ring_``   68    34 in, 34 out  ring valid, header bit and 32-bit word in ``ring_clk``, from the previous slice and to the next
==========  ====  =============  ===============================================================================================

The other edges carry the 24 clock, reset and scan pins.

=====  =====  ============================================================================================================================
Edge   Layer  Pins
=====  =====  ============================================================================================================================
north  M5     ``clk`` above the queue state, and each chain's ``scan_in[n]`` and ``scan_out[n]`` (n = 0 to 7) above its eighth of the core
west   M4     ``rst_n``, ``scan_mode`` and ``scan_en``, 10 to 14 um from the south edge
east   M4     ``ring_clk``, ``ring_rst_n``, ``scan_in[8]`` and ``scan_out[8]``, 60 to 66 um from the south edge
=====  =====  ============================================================================================================================

Clocks
------

``clk`` runs at 865 MHz in the base revision and 900 MHz in the stepping; the
1 GHz grade is built for 1,000 ps but does not meet it yet (see the README).
``ring_clk`` runs at 450 MHz (2,222 ps) and needs no relation to ``clk``. In
scan shift both ports take the shift clock (see Test). The port budgets count
from the mean clock arrival at the block's registers. The table gives the mean
arrival at the port registers (insertion delay) and the largest distance of a
port register from it (skew). Balance your tree so that the arrival at the
block's clock pin plus the insertion delay lines up with the registers on the
other side of each interface.

============  ======  =========  ====================  =========
Clock         Corner  Port regs  Insertion delay (ps)  Skew (ps)
============  ======  =========  ====================  =========
``clk``       SS      242        282.5 (272.2-294.3)   22.1
``clk``       FF      242        174.5 (165.8-188.3)   22.5
``ring_clk``  SS      34         132.4 (131.4-132.7)   1.3
``ring_clk``  FF      34         82.3 (81.3-82.7)      1.4
============  ======  =========  ====================  =========

The insertion delay is the mean arrival at the port registers with its range,
and the skew is the range, measured on the routed block with its extracted
wires by ``make clock-report-routed`` in run release-1. Sign-off's own figure
for the port registers of ``clk`` at SS is 23.2 ps (run release-1).

The stepping keeps the base revision's clock tree, which the frozen check of
its sign-off found unchanged in run release-1. The 1 GHz grade keeps it too:
``make clock-report-1000`` on the grade's last round gives the same insertion
delays and skews as the table to 0.1 ps (the FF skew's distance from the mean
13.7 ps against 13.8 ps), the small change coming from the port registers
whose threshold the rounds swapped. So the grade needs no other clock
planning than the base revision.

Timing at the ports
-------------------

All ports are registered in the block. The budgets below are the delay that
the chip may spend outside the block, given as input and output delay from
the mean clock arrival. They are shares of the period, set at 900 MHz and kept
at 865 MHz and at 1 GHz, and the locked limits of sign-off hold every revision
to them. The
minimum delay is 0 at every port, so an input may change at the mean clock
arrival and an output does not change before it. Sign-off drives each input
with a ``BUFx2_ASAP7_75t_R`` and loads each output with 5 fF. In mode
``shift`` every port gets 40% of the 10,000 ps shift period (4,000 ps).

====================================  ===============  ==========  ==========  ========
Ports                                 Share of period  At 865 MHz  At 900 MHz  At 1 GHz
====================================  ===============  ==========  ==========  ========
``enq_`` in, ``ptr_`` out             40.5%            468 ps      450 ps      405 ps
``deq_`` in, ``cell_`` out            45.0%            520 ps      500 ps      450 ps
``rel_`` in, ``drop_`` out            35.1%            406 ps      390 ps      351 ps
``qstat_`` out                        54.9%            635 ps      610 ps      549 ps
``ring_in_`` in, ``ring_out_`` out    40.5% of 2,222   900 ps      900 ps      900 ps
scan controls and chains 0 to 7       40.0%            462 ps      444 ps      400 ps
scan chain 8                          40.0% of 2,222   889 ps      889 ps      889 ps
====================================  ===============  ==========  ==========  ========

The Liberty views ``views/base/tomura_qm_{SS,TT,FF}.lib`` and
``views/stepping/tomura_qm_{SS,TT,FF}.lib`` hold the arcs between each pin and
its port register, counted from the block's clock pin, so they include the
clock insertion delay. They start at the pin with no driving cell, so you time
your own driver and wire in the chip. The tables give the worst arc of each
group in the base revision's views at an input and clock transition of 10 ps
and a load of 10 fF, as ``scripts/liberty_ports.py`` reads them (run
release-1, ``build/views/port_arcs.txt``). The stepping's views differ by at
most 3 ps. The grade's views (``views/grade``, ``make views-1000``) differ by
at most 7.0 ps: the setup arc of ``deq_`` is 13.6 ps at SS (20.6 in the
base), ``ptr_`` drives out 3.3 ps sooner and ``rel_ready`` 2.7 ps later; the
others move by under 1 ps. The grade's port paths meet their budgets at
1,000 ps in sign-off's timing (no port end fails; see the README). ``scan_en`` and ``scan_mode`` have no arcs, because the views are
written in mode ``func``, which holds them at 0.

=====================  ========  =====  ================  ================
Inputs                 Clock     Pins   SS setup / hold   FF setup / hold
=====================  ========  =====  ================  ================
``enq_``               clk       65     161.2 / 175.5 ps  53.9 / 120.7 ps
``deq_``               clk       7      20.6 / 156.3 ps   -26.2 / 116.6 ps
``rel_``               clk       28     58.9 / 145.2 ps   4.9 / 112.0 ps
``ring_in_``           ring_clk  34     546.2 / 60.6 ps   283.2 / 46.9 ps
``scan_in[7:0]``       clk       8      13.6 / 189.9 ps   -40.2 / 133.0 ps
``scan_in[8]``         ring_clk  1      60.2 / 25.3 ps    10.7 / 28.2 ps
=====================  ========  =====  ================  ================

=====================  ========  =====  ==================  ==================
Outputs                Clock     Pins   SS clock to output  FF clock to output
=====================  ========  =====  ==================  ==================
``enq_ready``          clk       1      705.1 ps            417.5 ps
``ptr_``               clk       15     715.0 ps            388.7 ps
``deq_ready``          clk       1      626.1 ps            350.3 ps
``cell_``              clk       33     615.2 ps            345.0 ps
``rel_ready``          clk       1      618.6 ps            362.1 ps
``drop_``              clk       35     822.8 ps            445.6 ps
``qstat_``             clk       64     565.0 ps            304.6 ps
``ring_out_``          ring_clk  34     544.3 ps            281.4 ps
``scan_out[7:0]``      clk       8      616.0 ps            328.1 ps
``scan_out[8]``        ring_clk  1      378.5 ps            196.9 ps
=====================  ========  =====  ==================  ==================

Resets
------

Each reset pin is synchronized to its own clock in both directions, so you
may drive it asynchronously. Mode ``func`` bounds the path from ``rst_n`` by
one ``clk`` period and from ``ring_rst_n`` by one ``ring_clk`` period, with no
input delay and no hold check. The reset takes effect at the second or third
edge of the domain's clock after the pin falls and ends at the fourth or fifth
edge after it rises, and the pin must stay low across at least three edges.
The clock of a domain must therefore run while its reset is low. Outputs
change only just after an edge of their own clock, also when a pin falls in
mid-cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - What the block does
     - What the neighbours must do
   * - ``rst_n``
     - All ready and valid outputs in ``clk`` are 0 from the edge at which
       the reset takes effect until initialization ends. The queues are
       emptied, the pointers handed out are void, and descriptors and
       requests in flight get no response. The ring keeps running, and
       requests for the slice are answered with not ready.
     - The buffer block and the mirror side discard every pointer that they
       hold across the reset and never release it, or the cell may later be
       given to two packets. The buffer block starts again with a first cell.
       Cells sent before one, such as the rest of a packet that the reset
       cut, are answered with ``ptr_discard`` = 1. The egress treats its
       outstanding requests as void, and the scheduler sees all queues empty.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0 while the reset is in effect, and the ring
       node drops what it holds. A ring write under way takes effect whole or
       not at all. A ring operation waiting in the core is cancelled without
       a response. Traffic on the other ports goes on.
     - Frames that reach the slice during the reset are lost. Reset the ring
       of all slices together, and let the controller send its next request
       after the last ring reset ends.

Configuration ring
------------------

Connect ``ring_out_`` of each slice to ``ring_in_`` of the next, and the last
slice back to the controller. Each slice passes on every frame that it does
not take, 3 ``ring_clk`` cycles after it arrives. A request is addressed by
its hop count, the number of slices that it passes before its target, so the
slices need no identity strap. Each slice lowers the count by one, and the
slice that sees 0 takes the request. The hop field has five bits, so one ring
reaches all 32 slices. Each word travels with a header bit
(``ring_in_header``, ``ring_out_header``), which is 1 on the first word of a
frame. Connect it with the data. A slice decodes only words that carry the
bit, so a ring reset in mid-frame leaves the rest of the frame to pass as
data. The controller must keep to two rules:

* Behind every request it leaves a run of idle slots at least as long as the
  response, one slot behind a write and three behind a read. The slice puts
  its response into the first such run.
* It keeps at most one request outstanding per slice. A second request is
  answered with busy.

Buffer writes
-------------

A cell's pointer reaches ``cell_`` at least 5 cycles after its ``ptr_``
response, so the buffer block must have written the cell's data within those
5 cycles. The report of a kept first cell comes on ``drop_`` in the same cycle
as its ``ptr_`` response, and the mirror side must not read the cell sooner
than 5 cycles after it either.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are the M9 stripes of its mesh.
Power is measured at TT with the sustained workload. The static drop is counted
on each rail from the M9 pins, against a budget of 3% of the 0.7 V supply
(21 mV) to which the chip's drop down to those pins adds.

================================  ===============  ===============  ===============
Figure                            Base             Stepping         1 GHz grade
================================  ===============  ===============  ===============
Run                               release-1        release-1        grade-signoff
Power at the workload, TT         77.5 mW          79.2 mW          84.1 mW
of it in the memories (estimate)  64.7 mW          65.9 mW          69.5 mW
Leakage                           1.46 mW          not read         1.48 mW
Static IR drop in the block       2.23% (15.6 mV)  2.30% (16.1 mV)  2.49% (17.4 mV)
Left to the chip of the 3%        0.77% (5.4 mV)   0.70% (4.9 mV)   0.51% (3.6 mV)
================================  ===============  ===============  ===============

Plan the chip's grid for the rest of the budget. A drop of at most 0.70%
(4.9 mV) down to the block's M9 pins serves the base revision and the
stepping. The grade, at 1,000 ps and with 4,961 cells moved to lower
thresholds, leaves 0.51% (3.6 mV); its power rests on the memories' typical
views like the others', and it is not signed off (see the README), so plan
for it only once it is.

Test
----

In functional operation ``scan_mode`` and ``scan_en`` must be 0. Scan covers
every flop except the reset synchronizers and the first stages of the
clock-crossing synchronizers. Nine chains run from ``scan_in[n]`` to
``scan_out[n]``, chains 0 to 7 in ``clk`` and chain 8 in ``ring_clk``. In
run release-1, chain 0 holds 1,484 flops, chains 1 to 7 hold 1,485 each and
chain 8 holds 547 (the stitching step's log), so one load takes 1,485 shift
cycles (14.85 us). The kit's scan flops have only an inverted output, so a
pattern leaves a chain inverted once for each flop and inverter along it. The
scan shift check of ``make signoff`` shifts a pattern through every chain of
the placed netlist.

Set ``scan_mode`` to 1 for the whole test. Shift with ``scan_en`` = 1, which
also opens every clock gate, and the 100 MHz shift clock on both clock ports.
Capture with ``scan_en`` = 0 on the same ports, one clock at a time: a capture
cycle pulses ``clk`` or ``ring_clk``, never both, so that no path between the
two domains is captured at the edge that launches it. Mode ``func`` times each
domain's own capture paths, and the crossing paths between the domains have
a whole tester cycle between launch and capture. Mode ``shift`` of revision
``tomura_qm_900_eco2`` times the two clocks as related at the shift edges,
hold included. The earlier revisions' mode ``shift`` drops hold between the
clocks, so there the crossing paths are not timed for hold at those edges. In
scan mode each reset bypass passes its pin straight to the synchronized reset,
so the tester must hold ``rst_n`` and ``ring_rst_n`` at 1 from before the
first shift until after the last capture. The sign-off constraints of mode
``shift`` hold both pins at 1 by case analysis. After the test, set
``scan_mode`` to 0 and reset both domains before functional traffic starts.

The stepping with functional ECO 1
----------------------------------

Revision ``tomura_qm_900_eco1`` is the stepping after a functional ECO on its
routed database. It keeps the stepping's outline, pins, pin order, port
budgets, clock tree and grid, and runs ``clk`` at 900 MHz (1,111 ps). Plan it
exactly as the stepping, with the differences below. Its figures come from run
eco1-signoff and the ECO stage (run eco1-1).

Register 0x021A is new. It counts the cells of admitted packets that were
discarded because no free pointer was left (read-only, 32 bits, saturating,
cleared by the core reset). Software can tell such a cell from one of a
dropped packet by it (see the interface document, Admission). The released
revisions answer a read of 0x021A with an address error.

Port timing is the stepping's. The change adds no port and touches no port
register's path, and the Liberty arcs of the revision's views
(``views/eco1``) differ from the stepping's by at most 2.0 ps (the clock to
``enq_ready`` at FF, 415.5 against 417.5 ps), from the rerouted wires near the
port registers.

Scan keeps its nine chains. The count's 32 flops join chain 7 and the event
register chain 4, beside the flops nearest them. Chain 0 holds 1,484 flops,
chains 1 to 3, 5 and 6 hold 1,485, chain 4 holds 1,486, chain 7 holds 1,517
and chain 8 547, so one load takes 1,517 shift cycles (15.17 us at 100 MHz)
against the stepping's 1,485. The spare flops are in no chain.

The revision carries 80 groups of spare cells for a later metal-only fix,
spread on a grid of 19.98 by 14.85 um over the standard-cell area: a two-input
NAND and NOR, two inverters, an AOI22, an OAI22, an AO22 (the kit has no
multiplexer cell, so the AO22 with an inverter serves as a 2:1 mux) and a
plain flop, with all inputs tied to the group's tie-low cell.
``views/eco1/spare_cells.csv`` lists every spare with its cell and place.
To use one, cut its input pins from the tie net and wire them and its output
in metal to the logic nearby; a spare flop needs its clock pin moved onto the
nearest leaf of the ``clk`` tree, which also makes it a sink of that tree, and
it stays out of the scan chains unless the fix stitches it in.

Power and drop at TT with the workload, run eco1-signoff. The memories'
share is read from the sign-off's power per instance, which is the same as
the stepping's to 0.01 mW, and is an estimate like the others. The change
adds 0.05 mW, and the spares, whose inputs are tied, draw only leakage.

================================  ===============  ===============
Figure                            Stepping         ECO 1
================================  ===============  ===============
Power at the workload, TT         79.2 mW          79.2 mW
of it in the memories (estimate)  65.9 mW          as the stepping
Static IR drop in the block       2.30% (16.1 mV)  2.30% (16.1 mV)
Left to the chip of the 3%        0.70% (4.9 mV)   0.70% (4.9 mV)
================================  ===============  ===============

The stepping with functional ECO 2
----------------------------------

Revision ``tomura_qm_900_eco2`` is ECO 1's revision after a second
functional ECO on its routed database. It keeps ECO 1's outline, pins, pin
order, port budgets, clock tree, grid, spare cells and register map, and runs
``clk`` at 900 MHz (1,111 ps). Plan it exactly as ECO 1, with the differences
below. Its figures come from run eco2-signoff and the ECO stage (run eco2-1).

Four behaviours change, each described in the interface document:

* Writing the mirror pool size below the number of kept first cells no
  longer adds shared cells (Admission), so the reserves keep their pointers.
* A core reset leaves the ring crossing's completion word alone, so a ring
  request that the core completed before the reset gets its response or not
  ready, never a hang of the slice's ring node or a mixed answer (Resets).
* Refused releases and bad free-list words count one each, also when two or
  more come at one edge (Registers). The counts at 0x0212, 0x0213 and 0x0215
  move one edge later than in ECO 1.
* The watermark of a packet whose first cell found no pointer takes the peak
  of its stored cells alone (Counters).

Timing in mode ``shift`` now includes the paths between ``clk`` and
``ring_clk`` with hold, since both ports carry the shift clock
(``constraints/eco2``). The ECO repaired the 56 paths from ``ring_clk`` to
``clk`` that missed hold there. Capture pulses one clock at a time, as the
Test section says, which holds for every revision.

Scan keeps its nine chains. The 19 new flops join the ``clk`` chains of the
flops nearest them: chain 0 holds 1,484 flops, chain 1 1,491, chain 2 1,495,
chain 3 1,487, chain 4 1,486, chains 5 and 6 1,485, chain 7 1,518 and chain 8
547, so one load takes 1,518 shift cycles (15.18 us at 100 MHz). Port timing
is ECO 1's: the change adds no port, and the Liberty views of the revision
are in ``views/eco2``.

Power and drop at TT with the workload, run eco2-signoff, are ECO 1's to
0.1 mW and 0.1 mV.

================================  ===============  ===============
Figure                            ECO 1            ECO 2
================================  ===============  ===============
Power at the workload, TT         79.2 mW          79.2 mW
of it in the memories (estimate)  65.9 mW          65.9 mW
Static IR drop in the block       2.30% (16.1 mV)  2.30% (16.1 mV)
Left to the chip of the 3%        0.70% (4.9 mV)   0.70% (4.9 mV)
================================  ===============  ===============

The stepping with functional ECO 3
----------------------------------

Revision ``tomura_qm_900_eco3`` is ECO 2's revision after a third
functional ECO on its routed database. It keeps ECO 2's outline, pins, pin
order, port budgets, clock tree, scan chains, grid, spare cells and register
map, and runs ``clk`` at 900 MHz (1,111 ps). Plan it exactly as ECO 2. Its
figures come from run eco3-signoff and the ECO stage (run eco3-1).

One behaviour changes (interface document, Registers): a write of an
injection register that the core takes at the edge at which the waiting
injection is applied now waits for the next word written to that memory,
where ECO 2 lost it. A controller no longer needs to see the enables clear
before it writes the register again. The Liberty views of the revision are in
``views/eco3``.

Power and drop at TT with the workload, run eco3-signoff, are ECO 2's to
0.1 mW and 0.1 mV: 79.2 mW, and a static drop of 2.30% (16.1 mV), which leaves
0.70% (4.9 mV) of the 3% to the chip.

Figures that are estimates
--------------------------

Each memory has a single typical view, which timing derates by 10% at every
corner. The figures that rest on these views are estimates: the memories'
power (64.7 mW in the base revision, run release-1; 69.5 mW in the grade, run
grade-signoff) and the slack of every path into or out of a memory, in every
revision. The grade's worst ends, the first counter memory's write-data pins,
are such paths. The port budgets and the ports' Liberty arcs end at
the port registers and do not rest on them.

Views
-----

``make views`` writes the base revision's views from its routed database
into ``build/views``, ``make views-900`` writes the stepping's into
``build/views900`` and ``make views-1000`` the 1 GHz grade's into
``build/views1000``.

===========  ====================================================================
View         Contents
===========  ====================================================================
GDS          the routed block merged with the kit's cells and the memories' layouts
LEF          the abstract, with outline, pins and routing obstructions
Liberty      ``tomura_qm_SS.lib``, ``tomura_qm_TT.lib`` and ``tomura_qm_FF.lib``
netlist      the routed netlist with the scan chains stitched, without fill and taps
SPEF         the extracted parasitics of the routed block
constraints  ``tomura_qm_func.sdc`` and ``tomura_qm_shift.sdc``
===========  ====================================================================

Each Liberty corner is written in a session of its own corner, so that no
view carries another corner's delays, and with no driving cell on the ports.
The constraints are modes ``func`` and ``shift`` as sign-off uses them,
written by a layout session with the revision's period (1,156 ps, 1,111 ps or
1,000 ps).
The port budgets are resolved against the layout, so they name the register
nearest the mean clock arrival.

The LEF and Liberty views of the three revisions are committed under
``views/base``, ``views/stepping`` and ``views/grade``, and sign-off holds the
committed views to each new build. The grade's views describe a layout that
misses its 1,000 ps target (see the README); its Liberty arcs are those of that
layout and its ``minimum_period`` at SS is 1,048.2 ps, from the layout's own
timing. GDS, netlist, SPEF and constraints are rebuilt by make and
not committed.
