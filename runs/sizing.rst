Sizing at 64 and 48 queues
==========================

The RTL was synthesized at both settings of ``CLASSES`` with ``make sizing``,
which runs the flow's synthesis script at the slow corner and the 1,156 ps
clock. Counts are all cells of the netlist, memories included, as synthesis
reports them.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``CLASSES``
     - Queues
     - Cells
     - Registers
     - Area (um2, memories included)
   * - first full RTL
     - 8
     - 64
     - 50,261
     - 12,002
     - 27,767
   * - first full RTL
     - 6
     - 48
     - 45,220
     - 10,658
     - 26,949
   * - commit 1db6999
     - 8
     - 64
     - 52,157
     - 12,303
     - 27,848
   * - commit 1db6999
     - 6
     - 48
     - 47,222
     - 10,959
     - 27,045
   * - commit 662045f
     - 8
     - 64
     - 55,720
     - 12,435
     - 28,308
   * - commit 662045f
     - 6
     - 48
     - 49,864
     - 11,091
     - 27,410

On the first full RTL the 64-queue count lay 261 cells above 50,000 and the
48-queue count 4,780 below it. On commit 1db6999, after the timing fixes, the
64-queue count lies 2,157 above and the 48-queue count 2,778 below, so the
64-queue count is still the nearer one. ``CLASSES`` stays 8.

Commit 662045f adds the fixes of the second design review: the unfilled
reserve count with its per-queue terms, the balanced bank choice, the ring's
header framing and the longer reset synchronizers. They add about 3,600 cells
at 64 queues. The 48-queue count now lies nearer 50,000, but the choice was
settled at the first synthesis, before the pin-order file, as the plan
requires. ``CLASSES`` stays 8, and the planned size of the block becomes about
56,000 cells.

The outcome was settled before the pin-order file ``flow/south_pins.csv`` was
written in its final form. The port widths do not depend on ``CLASSES``, so
the file is the same for either setting.

Earlier counts of the same day, on RTL that was still being written and with
the kit's full adder allowed, were 59,587 and 52,675 cells. Those would have
chosen 48 queues, which is why the rule was run again on the RTL that the
placement runs use.
