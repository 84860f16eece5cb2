grade-3: the grade's third round, long wires
============================================

grade-3 is the third timing round of the 1 GHz grade (``make grade``,
``eco/grade_round3.tcl``), on grade-2's database. The grade's layout
(``build/eco1000``) is this round's.

Cause
-----

After grade-2, 39 of the 45 failing ends (up to 45.2 ps) were register paths
of the link's and the free list's error checks, the dequeue's ready and the
queue state whose cells lie over 400 um apart in all. The worst of them
(``u_link.link_err_row[7]``) crosses the die on nets of 56 to 82 um, five
driven by the base's repeaters (BUFx3 to BUFx6f, INVx4, up to 29 fF and 49 ps
a stage) and two by complex gates at their largest size (OA222x2 and AO332x2,
60 to 80 ps each). The same kind of report of failing registers (see grade-1) puts those paths'
wires at about 2,480 ps/mm against 320 ps/mm for the best wires. A few cells
that the earlier rounds had not reached now stood on the worst paths at RVT
and LVT.

Fix
---

Threshold passes on the cones that became worst (three passes), then the next
larger drive for every driver of a net over 40 um on a failing path, kept
only where its end gains on the extracted wires and no worse slack appears;
these may move by legalization.

::

    Threshold pass 1: 45 ends under 5.0 ps, 5 cells swapped; setup WNS -48.2 ps, TNS -855.6 ps
    Threshold pass 2: 43 ends under 5.0 ps, 24 cells swapped; setup WNS -48.2 ps, TNS -755.7 ps
    Threshold pass 3: 34 ends under 5.0 ps, 8 cells swapped; setup WNS -48.2 ps, TNS -692.1 ps
    Drive pass 1: 33 ends under 5.0 ps, 13 cells tried, 3 resized; setup WNS -48.2 ps, TNS -653.4 ps
    Drive pass 2: 33 ends under 5.0 ps, 15 cells tried, 2 resized; setup WNS -48.2 ps, TNS -640.3 ps
    Drive pass 3: 33 ends under 5.0 ps, 11 cells tried, 1 resized; setup WNS -48.2 ps, TNS -634.1 ps

Tries that failed
-----------------

* An earlier form of this round, on an earlier database of grade-2, put a
  strong SLVT buffer beside each complex gate that drives such a net (three
  nets); after routing that cost 3.4 ps at two ends (``u_dequeue.deq_ready`` and
  ``u_link.link_fix_word[6]``), so the round does not add buffers.
* Routing the failing paths' long nets (46 nets, 1,909 um) on M4 to M7 alone,
  by a per-net layer range that only the layout tool's own commands set, tried
  in a session of its own on grade-1's database:
  global routing took them, and detailed routing ended
  with 4,270 markers, most of them M1 spacing at the supply rails far from
  those nets, after the router found an output pin (``scan_out[6]``) walled
  in. The try was not pursued, and no round changes a net's layers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - before grade-3
     - after grade-3
   * - Setup WNS at SS, func (ps)
     - -48.2
     - -48.2
   * - Setup TNS at SS, func (ps)
     - -1,118.6
     - -911.0
   * - Failing setup ends (memory, admission, wire, logic)
     - 45 (5, 1, 39, 0)
     - 42 (5, 0, 34, 3)
   * - Worst end that is not a memory pin (ps)
     - -45.2
     - -43.2
   * - Hold WNS at FF, func and shift (ps)
     - +6.0, +6.0
     - +6.0, +6.0
   * - Hold WNS at the memory pins, FF (ps)
     - +12.1
     - +12.1
   * - Cells changed in the round
     - none
     - 37 threshold swaps, 6 sizes
   * - Added or moved from the base layout, all rounds
     - 1 moved
     - 7 moved (0.01% of 65,989)
   * - SLVT share
     - 5.2%
     - 5.2% (3,453 of 65,989)
   * - Supply wiring below M8 against the base layout
     - equal
     - equal

``make grade-equiv`` proves the netlist equal to the base revision's
(``EQUIVALENT``); ``runs/reports/grade-round3.txt`` lists every change.

After three rounds built on different causes (logic on RVT cones, the memory
pins' write data, long wires) the grade misses 1,000 ps in the flow's timing
by 48.2 ps, at the counter memory's write data, whose carry chain is SLVT from
end to end and whose hold chain has been brought to SLVT under an FF hold check.
What remains would take logic rebuilt, which the change order forbids, or a
clock tree moved, which is frozen. The sign-off of the grade is in
``runs/grade-signoff.rst``.
