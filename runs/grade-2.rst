grade-2: the grade's second round, the memory pins' write data
===============================================================

grade-2 is the second timing round of the 1 GHz grade (``make grade``,
``eco/grade_round2.tcl``), on grade-1's database.

Cause
-----

After grade-1 the worst ends were six write-data pins of the first counter
memory (``u_counters.u_count_ram[0]``, bits 33 to 39), up to 82.9 ps short.
Their long path is a 40-bit adder's carry chain, about 30 gates, every one
SLVT after grade-1; it ends in an AND2 and a hold chain of two RVT buffers
(``hold10639`` and ``hold10640``, BUFx4, 95 ps at SS) in front of the pin. The
short path to the same pin comes from the old count register
(``u_counters.s2_old[37]``) through the AO32 and AND2 at the end of the carry
chain, so it shares only those two gates and the hold chain with the long
path. At FF the pins held 25.4 to 36.1 ps of hold slack, far above what the
macro's 50 ps hold and the +3 ps margin ask.

Fix
---

Per the review's case S3, setup is won where the pin's hold is checked in
the same step: each hold-chain cell on the worst path to a failing memory pin
steps one threshold down, and the step is kept only where the pin's setup
gains and its hold at FF stays at or above +3 ps (``swap_hold_chains``); every
other hold-chain cell stays held by dont_touch. The swaps run outside the
routing session, so their nets keep their wires. Then each cell upstream of
the split on the failing paths takes the next larger drive of its function at
its threshold, where it fits at its place, the end gains at least 0.1 ps and
neither the worst nor the total negative slack loses (``size_failing_paths``).

::

    Hold chain pass 1: 10 chain cells tried, 10 swapped; setup WNS -60.4 ps, memory pins' hold 12.0 ps at FF
    Hold chain pass 2: 10 chain cells tried, 10 swapped; setup WNS -48.2 ps, memory pins' hold 12.0 ps at FF
    Drive pass 1: 44 ends under 5.0 ps, 245 cells tried, 9 resized; setup WNS -48.2 ps, TNS -835.8 ps
    Drive pass 2: 43 ends under 5.0 ps, 204 cells tried, 3 resized; setup WNS -48.2 ps, TNS -818.2 ps
    Drive pass 3: 43 ends under 5.0 ps, 224 cells tried, 5 resized; setup WNS -48.2 ps, TNS -789.2 ps
    Drive pass 4: 43 ends under 5.0 ps, 220 cells tried, 4 resized; setup WNS -48.2 ps, TNS -784.9 ps

Tries that failed
-----------------

* The setup repair's own sizing and buffering (``repair_timing -sequence
  {size buffer}``, with area priced low) kept nothing: each step gained less
  than its price and was taken back.
* Sizing that let a larger cell move by legalization gained 10.5 ps of the
  worst slack on the round's timing (which keeps the old wires), and after
  routing and extraction the round ended at -58.5 ps, 10 ps worse than it
  started: three link-check ends that had met went under, behind moved cells
  and their new wires. The round therefore sizes in place only (one cell moved
  all the same, by the legalizer).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - before grade-2
     - after grade-2
   * - Setup WNS at SS, func (ps)
     - -82.9
     - -48.2
   * - Setup TNS at SS, func (ps)
     - -1,075.0
     - -1,118.6
   * - Failing setup ends (memory, admission, wire)
     - 45 (6, 2, 37)
     - 45 (5, 1, 39)
   * - Hold WNS at FF, func and shift (ps)
     - +6.0, +6.0
     - +6.0, +6.0
   * - Hold WNS at the memory pins, FF (ps)
     - +12.0
     - +12.1
   * - Cells changed in the round
     - none
     - 10 threshold swaps, 21 sizes
   * - Added or moved from the base layout, all rounds
     - 0
     - 1 moved (0.00% of 65,989)
   * - SLVT share
     - 5.2%
     - 5.2% (3,430 of 65,989)
   * - Supply wiring below M8 against the base layout
     - equal
     - equal

The worst setup slack gained 34.7 ps, all of it from the hold chains. On the
round's own timing, which keeps the old wires, TNS came to -784.9 ps; after
routing and extraction it was -1,118.6 ps, 43.6 ps worse than before the
round, since the sized cells' nets were routed anew. No hold end came under the margin, so hold repair added nothing.
``make grade-equiv`` proves the netlist equal to the base revision's
(``EQUIVALENT``); ``runs/reports/grade-round2.txt`` lists every change.

What the round leaves: the five counter-memory pins, now at -48.2 ps with
every cell of the path SLVT and the hold chains at SLVT; 39 register paths
that cross the die.
