Tomura-QM integration notes
===========================

Tomura-QM is one of the 32 admission and queue manager slices of the traffic
manager. It lies with its south edge against the buffer block, which holds
the cell data, and it talks to the buffer block, the egress, the mirror side
and the scheduler over that edge alone. A configuration ring joins the slices
to the controller. These notes give what you need to place the block in the
chip and connect it. The port behaviour is specified in the Tomura-QM
interface, and the outline, pins and budgets are derived in the Tomura-QM
plan.

Placement and pins
------------------

Place the block so that its south edge faces the buffer block's pins. All
wide interfaces lie on the south edge, in groups from west to east:

#. ``rel_``, ``enq_`` and ``ptr_``
#. ``deq_``, ``cell_`` and ``qstat_``
#. ``drop_`` and ``ring_``

The position of each bit is fixed by the south pin-order file, which is
delivered with the views, and the buffer block takes its pins in the same
order so that the buses run straight across the gap. The west, north and east
edges carry only the clocks, resets and scan pins. Signals use the layers up to
M7 over the whole block, and M8 and M9 carry its power mesh, so no chip signal may be
routed across the block.

Clocks
------

``clk`` runs at 865 MHz in the base revision and 900 MHz in the stepping.
``ring_clk`` runs at 450 MHz and needs no relation to ``clk``. In scan shift
both ports take the 100 MHz shift clock. The port budgets count from the mean
arrival of the clock at the block's port registers, so the chip's clock tree
must be balanced to the insertion delay that the Liberty view gives for
``clk`` and ``ring_clk``.

Resets
------

Each reset pin is synchronized to its own clock in both directions. The
reset takes effect at the second or third edge of the domain's clock after the
pin falls and ends at the fourth or fifth edge after it rises, and the pin
must stay low across at least three edges. The clock of a domain must
therefore run while its reset is low. Outputs change only just after an edge
of their own clock, also when a pin falls in mid-cycle. In scan mode each
synchronized reset follows its pin.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - What the block does
     - What the neighbours must do
   * - ``rst_n``
     - All ready and valid outputs in ``clk`` are 0 from the edge at which
       the reset takes effect until initialization ends. The queues are emptied, the pointers handed
       out are void, and descriptors and requests in flight get no response.
       The ring keeps running, and requests for the slice are answered with
       not ready.
     - The buffer block and the mirror side discard every pointer that they
       hold across the reset and never release it. The buffer block starts
       again with a first cell. Cells that it sends before one, such as the
       rest of a packet that the reset cut, are answered with
       ``ptr_discard`` = 1. The egress treats its outstanding requests as
       void, and the scheduler sees all queues empty.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0 while the reset is in effect, and the ring
       node drops what it holds. A ring write that is under way takes effect
       whole or not at all. A ring operation waiting in the core is cancelled
       without a response. Traffic on the other ports goes on.
     - Frames that reach the slice during the reset are lost. Reset the ring
       of all slices together, and let the controller send its next request
       after the last ring reset ends.

A pointer released after a core reset that the slice had handed out before it
is a fault of the neighbour. The slice drops it when its bank is full and
counts it as a release error, but otherwise the cell may later be given to
two packets.

Configuration ring
------------------

Connect ``ring_out_`` of each slice to ``ring_in_`` of the next, and the last
slice back to the controller. Each slice passes on every frame that it
does not take, 3 ``ring_clk`` cycles after it arrives. A request is addressed by its
hop count, the number of slices that it passes before its target, so the
slices need no identity strap. Each slice lowers the count by one, and the
slice that sees 0 takes the request. The hop field has five bits, so one
ring reaches all 32 slices of the traffic manager.

Each word travels with a header bit (``ring_in_header``,
``ring_out_header``), which is 1 on the first word of a frame. Connect it
with the data. A slice decodes only words that carry the bit, so a ring
reset in mid-frame leaves the rest of the frame to pass as data.

The controller must keep to two rules:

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

The block's supply pins are ``VDD`` and ``VSS`` on its M9 mesh. The 11 macros
draw 33 mW, and the standard cells draw what the sustained workload gives at
TT, which the run table records. The block's static drop is at most 3% of the
supply per rail, counted from its M9 pins, and its grid is sized for half of
that. The chip's drop down to those pins adds to it, so the chip's grid must
keep its share within the other 1.5%.

Timing at the ports
-------------------

All ports are registered in the block. The budgets below are the delay that
the chip may spend outside the block. They are set at 900 MHz and kept as the
same share of the period at 865 MHz. Each input is assumed driven by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF. Other ports get 40%
of their clock's period.

==================================  =================  ==========  ==========
Ports                               Share of period    At 865 MHz  At 900 MHz
==================================  =================  ==========  ==========
``enq_`` in, ``ptr_`` out           40.5%              468 ps      450 ps
``deq_`` in, ``cell_`` out          45.0%              520 ps      500 ps
``rel_`` in, ``drop_`` out          35.1%              406 ps      390 ps
``qstat_`` out                      54.9%              635 ps      610 ps
``ring_in_`` in, ``ring_out_`` out  40.5% of 2,222 ps  900 ps      900 ps
==================================  =================  ==========  ==========

Views
-----

The views below are written from the routed block by ``make views`` for the
base revision and ``make views-900`` for the stepping, into ``build/views``
and ``build/views900``. The outline, pins, macros and grid are frozen at the
base revision's sign-off, so both revisions share one LEF. Each corner's
Liberty view is written in a session of its own.

=======  ==================================================================
View     Contents
=======  ==================================================================
GDS      the routed block merged with the kit's cells and the memories'
         layout views
LEF      outline, pins, and obstructions on M1 to M7
Liberty  one file for each corner (SS, FF and TT), written from the routed
         block with extracted parasitics and without driving cells
netlist  the routed Verilog netlist with the scan chains stitched
SPEF     the extracted parasitics of the routed block
SDC      the constraints of modes ``func`` and ``shift``
=======  ==================================================================
