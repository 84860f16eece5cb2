eco900-1: the stepping's first timing round
===========================================

eco900-1 is the first timing round of the 900 MHz stepping, run by ``make eco``
(``eco/round1.tcl``) on the routed base database of route-4. The round reads
the base layout with the core clock at 1,111 ps, times it on extracted wires at
the SS and FF corners, and repairs setup by threshold swaps, sizes and buffers
only, with no logic rebuilt, no gate copied and no cell removed. It then
repairs hold in modes ``func`` and ``shift`` at the ends that miss it. Unchanged
cells are locked while the changed ones are legalized, and only the nets of
changed cells are routed again.

At 1,111 ps the base layout met setup by +0.2 ps in the flow's own timing, and
one end (``u_queue_state.dequeue_gain``) fell short of the round's 5 ps margin.
One threshold swap closed it, and no hold end missed in either mode.

::

    Before: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 8.8 ps, 74712 cells
    ECO round 1: added 0 resized 0 threshold 1 moved 0 rewired 0 removed 0
    ECO round 1: 0 cells added or moved, 0.00% of 74712
    After: setup WNS 6.0 ps, TNS 0.0 ps, hold WNS 8.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - base layout at 1,111 ps
     - after eco900-1
   * - Setup WNS, SS, flow's extraction (ps)
     - +0.2
     - +6.0
   * - Hold WNS, SS and FF, flow's extraction (ps)
     - +8.8
     - +8.8
   * - Cells changed (``build/eco900/changes.csv``)
     - none
     - 1 (threshold)
   * - Cells added or moved
     - none
     - 0
   * - SLVT share, taps and fillers aside (``make eco-targets``)
     - 3.2%
     - 3.2%
   * - Utilization (``make eco-targets``)
     - 54.1%
     - 54.1%

``make eco-equiv`` proves the round's netlist equal to the base revision's final
netlist, with ``scan_en`` held at 0.

The same job on a copy of that netlist with one AND2x2 (``_056761_``) swapped for
an OR2x2 ends ``NOT-EQUIVALENT (exit 1)`` and names the swapped cell, so the
check is seen to fail on a wrong netlist.

The stepping's whole sign-off ran through ``make signoff SIGNOFF_ARGS=--record``
on commit a75ca81, after the base revision's, with the configuration
``tomura_qm_900`` (func at 1,111 ps, the frozen table against the base DEF,
the goals on the period, the die area and the share of added or moved cells).
Its verdict is ``SIGNOFF PASS`` with 29 checks passed. Setup holds by +18.8 ps at SS and hold by +8.1 ps at FF,
and the frozen check finds ports, logic, clock tree, pins, pin order and
outline unchanged, with 0 cells added or moved. The static drop is 2.30% and the
power at the workload 79.2 mW. The verdict lines are in
``runs/reports/eco900-1-signoff.txt``.
