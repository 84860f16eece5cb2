place-7: the RTL reaches 1,111 ps by structure
==============================================

place-5 had missed 1,111 ps on 22 endpoints, all of them deep logic: the
spare pointer behind the flow cache's read data, the link read's search of the
write queues, the reserve sum's ripple chain and the free-list check bits.
Commit 1db6999 shortened each in the RTL (a nibble tree for the window
compares, the write-queue search moved to the data cycle from a registered
row, one more stage in the reserve sum, and check bits encoded by a balanced
tree from registers). place-7 ran the check-in flow on a clean checkout of
that commit, with no change to the flow.

::

    Utilization: 53.1% (cells 9313 um2, macros 20336 um2, core 55807 um2)
    SLVT share: 5.9% (3330 of 56812 cells, taps aside)
    Setup WNS: 61.5 ps            (1,156 ps)
    Setup WNS: 16.5 ps            (1,111 ps)
    Next-head loop: slack 249.1 ps at 1,111 ps, wire 99.0 um
    Verdict: EQUIVALENT (exit 0)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-6
     - place-7
   * - WNS at 1,156 ps (ps)
     - 63.2
     - 61.5
   * - WNS at 1,111 ps (ps)
     - 18.2
     - 16.5
   * - Failing endpoints at 1,111 ps
     - 0
     - 0
   * - Hold WNS, before the clock tree (ps)
     - -4.9
     - -4.8
   * - Registers
     - 12,164
     - 12,303
   * - SLVT share
     - 6.2%
     - 5.9%

place-6 already met 1,111 ps with a good draw of the placer, so the gain shows
in the margin of the fixed groups rather than in the worst slack: the spare
pointer has +178 ps at 1,111 ps, the reserve sum +239 ps and the free-list
write data +150 ps. The worst endpoints now lie in the counters' write data
(+16.5 ps), the admission step compare (+44 ps) and the link write-queue
occupancy (+50 ps). Only ideal clocks were timed; the clock tree, routing and
the fast corner were not run.
