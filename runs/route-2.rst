route-2: the first whole sign-off from a clean checkout
=======================================================

route-2 is ``make signoff`` run from a clean checkout of commit ce3fea3, whose
RTL is the frozen one (commit 1db6999). It rebuilt the block from the RTL to
GDS in about nine minutes and then ran the project's own checks and the whole
sign-off, which took an hour at eight cores. The verdict is
``SIGNOFF FAIL``: 24 checks pass, and drc, slack, clocks, electrical and
record fail. An excerpt of the verdict lines is in
``runs/reports/route-2-signoff.txt``.

Function, logic and timing in mode ``func`` pass: the bench, gate-level
simulation, coverage, mutants, equivalence, the RTL check, crossings and
structure, setup and hold at every corner, the constraints and the exceptions.
The router left no marker, LVS passes, and the static drop is 2.61% against
the limit of 3%.

::

    FAIL  drc          rule/V6.S.1-2-3: 1899, rule/M7.W.2: 169, rule/V0.M1.AUX.3: 2
    FAIL  slack        hold/shift/SS: -0.010005 ns, scan_en to u_free_list.mirror_ptr[8]/SE
    FAIL  clocks       slew/func/TT: 88.613 ps (at most 60), 105 of 12303 pins over
    FAIL  electrical   slew/func/SS: 25 pins over, worst u_ring_reset.u_mode_inv/A 0.3769 ns
                       port_buffers: 26 ports meet logic with no buffer
    ERROR record       runs/signoff.csv has no row yet

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
   * - Setup slack, func, SS (ps)
     - +47.7
   * - Hold slack, func, FF (ps)
     - +1.4
   * - Hold slack, shift, SS (ps)
     - -10.0
   * - Port-register skew, clk (ps)
     - 48.6 (limit 57.8)
   * - Clock latency (ps)
     - 273
   * - Clock slew at TT (ps)
     - 88.6 (limit 60)
   * - Power, TT workload (mW)
     - 76.6, of which memories 64.7
   * - Static IR drop
     - 2.61%
   * - Utilization
     - 53.8%
   * - Wire length (um)
     - 655,786
   * - Router markers
     - 0

The drc markers lie in the power grid's via stacks from M6 to M9, the slack
miss is hold in mode ``shift``, which the flow did not repair, and the clock
slew comes from leaf nets that carry a memory's clock pin (25 fF) beside
registers. The electrical misses are the unbuffered ``scan_mode`` net into the
reset synchronizers' bypass cells and ports without a buffer. Run route-3
holds the fixes for all four. The record check needs ``runs/signoff.csv``,
which a run with ``--record`` writes once the block passes. The deck ran on
122 of the die's 608 windows, as sign-off draws them.
