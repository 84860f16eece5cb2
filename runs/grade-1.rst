grade-1: the stepping at 1,000 ps, and the grade's first round
==============================================================

grade-1 is the first timing round of the 1 GHz grade, run by ``make grade``
(``eco/grade_round1.tcl`` with the body ``eco/grade_round.tcl``) on the
stepping's routed database (``build/eco900``), and the survey that chose it
(``make grade-survey``, ``eco/survey.tcl``).

Survey: the stepping at 1,000 ps
--------------------------------

The survey reads the stepping's database with the core clock at 1,000 ps,
extracts its wires and times it at SS and FF in both modes. The port budgets
are the locked shares of the period.

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - mode ``func``
     - mode ``shift``
   * - Setup WNS at SS (ps)
     - -105.0
     - +4,294.7
   * - Setup TNS at SS (ps)
     - -51,396.9
     - 0
   * - Failing setup ends at SS
     - 1,716
     - 0
   * - Hold WNS at FF (ps)
     - +8.8
     - +8.8
   * - Hold WNS at the memory pins, FF (ps)
     - +20.5
     - not timed apart

The failing ends sorted by cause (``failing_causes`` in ``eco/grade.tcl``;
the first match counts): an end on a memory pin; a path from a memory's read
data (the next-head loop and its kin); a register path inside the enqueue unit
(the admission loop); a path from or to a port; a path whose cells lie over
400 um apart in all (long wires; the die's half perimeter is 502 um); the rest
(logic).

::

    cause         ends        TNS      WNS     wire  worst end (start)
    memory          86    -2746.0    -99.4    502um  u_counters.u_count_ram[0].u_ram.u_macro/wdata_in[37] (u_counters.s2_old[0]$_DFF_P_/QN)
    next_head        1       -0.4     -0.4    693um  u_enqueue.u_drop_report.pool_room$_SDFF_PP0_/D (u_enqueue.u_drop_report.u_flow_cache.u_macro/rd_out[27])
    admission       32    -1390.2    -93.0    364um  u_enqueue.e1_over_step[0]$_DFF_P_/D (u_enqueue.e0_queue[0]$_DFF_P_/QN)
    port             0        0.0        -        -
    wire           993   -25016.8   -101.5    546um  u_free_list.free_err_row[1]$_SDFFE_PP0P_/D (u_free_list.u_free_bank[0].read_word[39]$_DFFE_PP_/QN)
    logic          604   -22243.5   -105.0    348um  u_link.link_err_row[7]$_SDFFE_PP0P_/D (u_link.u_link_bank[1].g_entry[0].row_q[8]$_DFF_P_/QN)

What the paths show:

* Logic dominates. A report of each failing register's worst path, written
  by a command of the layout tool's own in a first form of the survey (the
  committed survey keeps to OpenROAD's commands and no longer writes it), gives: 16 to 36 gates, 450 to 930 ps of cell delay, 30 to
  170 ps of wire. The free-list banks alone hold 30 failing registers and
  -30.8 ns of the TNS. Two thirds of the block's cells are RVT (58,012 of
  65,989 placed cells; 5,845 LVT, 2,132 SLVT), against a bar of 28% SLVT.
* The worst memory ends are the first counter memory's write data (bits 33 to
  39): a 40-bit adder's carry chain whose cells are all SLVT already, ending in
  a hold chain of two RVT buffers (95 ps at SS) in front of the pin, which the
  macro's 50 ps hold asked for. At FF these pins hold 25 to 36 ps of hold slack.
* The next-head loop misses by 0.4 ps, at one end; ports do not fail.
* The admission loop (32 ends, -93 ps) is logic of RVT and LVT cells.

Round 1: threshold swaps
------------------------

Cause: logic on RVT cones. Fix: every cell on the worst path to each end under
the 5 ps margin at SS steps one threshold down (RVT to LVT, LVT to SLVT), pass
by pass, six passes (``swap_failing_cones``). Cells held by dont_touch stay:
the 11 macros, the 1,262 cells of the clock tree and the 751 cells of the
memory pins' hold chains (S3). The swaps run before the routing session opens,
since a swap keeps the cell's footprint and pins, so their nets keep their
wires. Hold is then repaired in both modes to +3 ps (S2).

The setup repair's own threshold swaps (``repair_timing -sequence vt_swap``)
were tried first and stopped after 28 swaps: each step at the worst end, a
counter memory's write data with every cell SLVT already, gained nothing, and
the repair ended there.

::

    Threshold pass 1: 1716 ends under 5.0 ps, 4577 cells swapped; setup WNS -99.7 ps, TNS -3614.6 ps
    Threshold pass 2: 136 ends under 5.0 ps, 251 cells swapped; setup WNS -95.1 ps, TNS -1957.9 ps
    Threshold pass 3: 73 ends under 5.0 ps, 80 cells swapped; setup WNS -82.9 ps, TNS -1481.7 ps
    Threshold pass 4: 51 ends under 5.0 ps, 40 cells swapped; setup WNS -82.9 ps, TNS -1233.3 ps
    Threshold pass 5: 49 ends under 5.0 ps, 24 cells swapped; setup WNS -82.9 ps, TNS -1115.8 ps
    Threshold pass 6: 46 ends under 5.0 ps, 28 cells swapped; setup WNS -82.9 ps, TNS -1075.0 ps

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - stepping at 1,000 ps
     - after grade-1
   * - Setup WNS at SS, func (ps)
     - -105.0
     - -82.9
   * - Setup TNS at SS, func (ps)
     - -51,396.9
     - -1,075.0
   * - Failing setup ends (memory, next-head, admission, port, wire, logic)
     - 1,716 (86, 1, 32, 0, 993, 604)
     - 45 (6, 0, 2, 0, 37, 0)
   * - Hold WNS at FF, func and shift (ps)
     - +8.8, +8.8
     - +6.0, +6.0
   * - Hold WNS at the memory pins, FF (ps)
     - +20.5
     - +12.0
   * - Cells changed in the round (``changes.csv``)
     - none
     - 4,914 threshold swaps
   * - Added or moved from the base layout, all rounds (sign-off's cells)
     - 0
     - 0 of 65,989
   * - SLVT share (``make grade-targets``)
     - 3.2%
     - 5.2% (3,420 of 65,989)
   * - Supply wiring below M8 against the base layout
     - 114,264 shapes, equal
     - 114,264 shapes, equal

No end missed hold in either mode, so hold repair added nothing; the swaps
took 2.8 ps of the worst hold end and 8.5 ps at the memory pins, all above
the +3 ps margin. ``make grade-equiv`` proves the round's netlist equal to the
base revision's final netlist (``EQUIVALENT``, exit 0), and the round report
(``runs/reports/grade-round1.txt``) lists every swap.

What the round leaves: the counter memory's write data (6 ends, up to 82.9 ps),
whose chain is SLVT to the hold buffers; the link's and free list's error
checks and the dequeue's ready, whose paths run over 400 um (37 ends, up to
40.1 ps); two admission ends (6.4 ps).

Not run in this round: the sign-off command. The survey's causes come from
the flow's timing, not sign-off's.

The rounds' own checks, seen to fail
------------------------------------

The cumulative count of added and moved cells (``scripts/eco_share.py``)
counts all rounds together from the base layout's DEF, on the cells that
sign-off's frozen check counts (every component but fillers, taps and macros:
65,989 in the base layout). Given the placed, unrouted DEF as a wrong base, it
fails::

    $ python3 scripts/eco_share.py build/place/tomura_qm.def build/eco900/tomura_qm.def
    Cumulative: 5606 cells added, 31296 moved, 780 removed from the base layout; share 55.92% of 65989 placed cells (base 61163); stop at 3.00%
    eco_share: FAIL, 780 base cells removed (_056394_, _056425_, _056429_); share 55.92% reaches the stop at 3.00%

Its tests in ``make model-test`` also fail it on a share at the stop, a removed
cell, a wrong component count, a missing section and an unreadable line.

The supply-wiring check (``check_supply_wiring``) lists 114,264 shapes of the
supply nets on the layers below the frozen ones. ``make supply-check-test``
passes it on the base layout as read and then takes one M2 shape of ``VDD``
out; the check stops::

    Supply wiring (base layout as read): 114264 shapes below the frozen layers, equal to the base layout
    supply_test: took out VDD M2 293112 183861 295056 183879
    Supply wiring (base layout, one M2 shape taken out): 1 base shapes missing, 0 new
      missing: VDD M2 wire 293112 183861 295056 183879
    supply_test: PASS, the check stopped: grade: the supply nets' wiring below M8 differs from the base layout (base layout, one M2 shape taken out)
